set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl

set level $::env(LEVEL)                 ;# from the make call
set build $::env(BUILD_DIR)
file mkdir $build/reports

set stages {floorplan place cts groute droute eco finish}

# LEVEL DEFAULTS
# A level keeps its own files in flow/LEVEL: setup.tcl (these settings), floorplan.tcl (outline and
# macros), pins.tcl, pdn.tcl, clock.tcl (the tree command) and eco.tcl (edits on the routed database).
set top $level
set vts {LVT SLVT}                      ;# first flavour gives taps, fill and tie cells
set corners {SS FF}                     ;# slow first, since it sizes the tree and the ports
set sdc constraints/${level}_func.sdc   ;# the flow's constraints
set macro_lefs {}
set macro_libs {}                       ;# Liberty files of macros and blocks by corner (a dict)
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5                 ;# clock wires are estimated on this layer
set tap_distance 25
set place_density 0.72
set route_adjustment 0.25
set setup_margin 0                      ;# ps, for repair_timing
set hold_margin 0
set clock_buffer_sizes {4 6f 8 12f}     ;# of BUFx, in the first flavour
set clock_root_size 12f
set clock_cluster 24                    ;# sinks a leaf buffer drives at most
set power_test {}                       ;# {VCD scope} of a test whose power placement and repair price
set vt_recovery_steps {}                ;# ps of setup slack, in falling steps, for moving cells to vt_recovery_to
set vt_recovery_to LVT
set fill_cells {DECAP* FILLER*}
set hold_cells {}                       ;# cells freed from the kit's bars for hold repair
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_groups {}                      ;# one {clock_port first_chain chains} a clock, empty for no scan
set scan_column_width 10.0
set scan_end_exclude {}                 ;# instance patterns that must not end a chain
set free_case_ports {}
set pin_start_lef {}                    ;# an earlier abstract whose pin shapes a level keeps

source $flow_dir/$level/setup.tcl

# A variant may give layout more flavours than synthesis, which then keeps its netlist.
if {[info exists layout_vts]} {
    set vts $layout_vts
}

# Tool-specific additions live outside the flow, in the file that PNR_HOOKS names.
proc hook {name args} {
    if {[info commands ::hook_$name] ne ""} { ::hook_$name {*}$args }
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# LIBRARIES
proc read_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set files [kit_libs $corner $::vts]
        if {[dict exists $::macro_libs $corner]} {
            lappend files {*}[dict get $::macro_libs $corner]
        }
        foreach file $files { read_liberty -corner $corner $file }
    }
}

proc read_lefs {} {
    read_lef [kit_tech_lef]
    foreach file [concat [kit_cell_lefs $::vts] $::macro_lefs] { read_lef $file }
}

# Wire values come from the kit. Clock nets are estimated on M5, whose resistance is far below
# the kit's blended clock figure, so that the tree is not oversized against a wire it will not use.
proc set_layer_rules {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::kit_dont_use
    if {[llength $::hold_cells] > 0} { unset_dont_use $::hold_cells }
}

# Needs the tracks
proc set_route_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_constraints {} {
    read_sdc $::sdc
    foreach port $::free_case_ports { unset_case_analysis [get_ports $port] }
}

# STAGE DATABASES
proc open_stage {name} {
    read_libraries $::corners
    read_db $::build/$name.odb
    if {[lsearch $::stages $name] >= [lsearch $::stages cts]} {
        set ::clock_tree_built 1
    }
    read_constraints
    set_layer_rules
    set_route_layers
    hook open
    if {[llength $::power_test] > 0} {
        hook power_test {*}$::power_test
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    report_stage $name
}

# REPORTS
proc report_stage {name} {
    set file $::build/reports/$name.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    hook report $name

    set stats [dict create stage $name]
    foreach corner $::corners {
        dict set stats setup_wns_$corner [format %.1f [worst_slack -max -corner $corner]]
        dict set stats hold_wns_$corner [format %.1f [worst_slack -min -corner $corner]]
    }
    dict set stats setup_tns [format %.1f [total_negative_slack -max]]
    dict set stats cells [llength [[ord::get_db_block] getInsts]]
    dict set stats utilization [format %.3f [core_utilization]]
    set out [open $::build/reports/$name.stats w]
    dict for {key value} $stats { puts $out "$key $value" }
    close $out
    puts "stage $name: $stats"
}

# Placed standard-cell area over the core's row area, taps and fill left out.
proc core_utilization {} {
    set block [ord::get_db_block]
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE} || [$inst isFixed]} continue
        if {[string match -nocase *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$rows > 0 ? $cells / $rows : 0}
}

proc cell_area_um2 {} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    return $area
}

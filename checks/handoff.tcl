source flow/lib/kit.tcl

# SETTINGS
# handoff.py writes them for each session: part, corner, top, netlists, tile_spef, spef, sdc,
# liberty, derates, ports, clocks, periods, out, transition, load.
source $::env(HANDOFF_SETTINGS)
set role [dict get {SS slow TT typical FF fast} $corner]

proc mark {text} {
    puts "handoff-session: $text"
}

# A time, or none where the timer has no path
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# LIBRARIES AND NETLIST
# The kit's cells and the SRAMs' typical view, or only the level's own Liberty for the model.
if {$part eq "model"} {
    read_liberty $liberty
} else {
    foreach file [kit_libs $corner {LVT SLVT}] { read_liberty $file }
    foreach sram {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $kit_dir/lib/NLDM/$sram.lib
    }
}
foreach file $netlists { read_verilog $file }
link_design $top

# PARASITICS
proc read_parasitics {} {
    read_spef $::spef
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "ssa_tile"} {
            read_spef -path [get_full_name $cell] $::tile_spef
        }
    }
}
if {$part eq "flat"} {
    read_parasitics
}

# CONSTRAINTS
# Hand-off SDC as the integrator reads it, once the tree is built.
if {$part eq "sdc"} {
    set ::env(SIGNOFF_ROLE) $role
    set ::clock_tree_built 1
    mark "read_sdc $sdc"
    read_sdc $sdc
    mark "read_sdc done"
    report_clock_properties
    exit 0
}

# The Liberty was written against the clock port, so the flat side reads its SDC before the
# tree (ports count from the clock at the port) and then takes every budget and the uncertainty
# to zero. Derates stay, since the views carry them. The model side gets the same clocks alone.
if {$part eq "flat"} {
    set ::env(SIGNOFF_ROLE) $role
    set ::clock_tree_built 0
    read_sdc $sdc
    set out_clocks [open $clocks w]
    foreach clock [all_clocks] {
        puts $out_clocks [list [get_name $clock] [get_property $clock period] [lmap port [get_property $clock sources] { get_full_name $port }]]
    }
    close $out_clocks
} else {
    set in_clocks [open $clocks]
    foreach line [split [string trim [read $in_clocks]] \n] {
        lassign $line name period sources
        create_clock -name $name -period $period [get_ports $sources]
    }
    close $in_clocks
}

# MINIMUM PERIOD
# The Liberty's minimum_period holds the SDC's setup uncertainty and was written with no slew at
# the clock port, so the flat period is taken here, before either is changed below.
if {$part eq "flat"} {
    set_propagated_clock [all_clocks]
    set out_periods [open $periods w]
    foreach clock [all_clocks] {
        set minimum [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
        puts $out_periods [list [get_name $clock] [format %.3f $minimum]]
    }
    close $out_periods
}

# The model's delay arcs are nominal and take the integrator's global derates, which the
# flat side has from its SDC. Its checks carry them already.
if {$part eq "model"} {
    foreach derate $derates { set_timing_derate {*}$derate }
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $transition [all_inputs]
set_load $load [all_outputs]

# The timer has updated once for the minimum period, and a load set after that is timed wrongly
# until the parasitics are read again.
if {$part eq "flat"} {
    read_parasitics
}

# PORTS
# One line a port: name, direction and the clock of its Liberty arcs.
set in_ports [open $ports]
set compared [split [string trim [read $in_ports]] \n]
close $in_ports
foreach line $compared {
    lassign $line name direction clock
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
    }
}

# An input's setup is the period less its worst setup slack, and its hold is its worst hold slack
# negated. An output's clock-to-output is its latest and its earliest arrival. Each comes for a
# rising and a falling edge at the port.
set period [dict create]
foreach clock [all_clocks] { dict set period [get_name $clock] [get_property $clock period] }
set out_file [open $out w]
foreach line $compared {
    lassign $line name direction clock
    set pin [sta::get_port_pin [get_ports $name]]
    set values {}
    foreach side {max min} {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set slack [get_property $pin slack_${side}_$edge]
                if {![timed $slack]} {
                    lappend values none
                } elseif {$side eq "max"} {
                    lappend values [expr {[dict get $period $clock] - $slack}]
                } else {
                    lappend values [expr {-$slack}]
                }
            } else {
                set arrival [get_property $pin arrival_${side}_$edge]
                lappend values [expr {[timed $arrival] ? $arrival : "none"}]
            }
        }
    }
    puts $out_file [list $name $direction {*}$values]
}
close $out_file
mark "wrote [llength $compared] ports"

# INSERTION DELAY
# Each register's clock arrives midway between its early and late arrival, as for skew.
if {$part eq "flat"} {
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {[timed $late] && [timed $early]} {
                lappend arrivals [expr {($late + $early) / 2}]
            }
        }
        if {[llength $arrivals] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        mark [format "insertion %s %d %.1f %.1f %.1f" [get_name $clock] [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
}

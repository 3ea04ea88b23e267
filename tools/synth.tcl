# SETTINGS
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/lib/kit.tcl

set top $level
set vts {LVT SLVT}
set sdc constraints/${level}_func.sdc
set rtl_files {}
set blackboxes {}
set macro_libs {}
set synth_effort medium
set synth_late_derate 1.05
set clock_gating {}                     ;# options of set_clock_gating, empty for none
set synth_power 0                       ;# weight of power (synthesize -power), 0 for none
set synth_activity {}                   ;# {VCD scope} of the workload for the power weight
source flow/$level/setup.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the units, and the first flavour is the one preferred.
read_liberty [kit_libs SS $vts]
if {[dict exists $macro_libs SS]} {
    read_liberty [dict get $macro_libs SS]
}
set_dont_use $kit_synth_dont_use
set tie [lindex $vts 0]
set_tie_cells -per_port -high [list [kit_cell TIEHIx1 $tie] H] -low [list [kit_cell TIELOx1 $tie] L]

# REGISTERS
# Registers keep their names and polarity, and none is merged, so that the layout's registers
# pair one to one with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options {}
foreach module $blackboxes { lappend options -blackbox $module }
read_rtl -top $top {*}$options $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Margin for what layout adds, such as the scan flops' longer setup and legalisation
set_timing_derate -late -cell_delay $synth_late_derate
set_timing_derate -late -net_delay $synth_late_derate

# CLOCK GATES AND POWER
if {[llength $clock_gating] > 0} {
    set_clock_gating {*}$clock_gating
}
set power_options {}
if {$synth_power > 0} {
    lassign $synth_activity vcd scope
    read_activity -scope $scope $vcd
    set power_options [list -power $synth_power]
}

synthesize -effort $synth_effort {*}$power_options

# Clock gates that synthesis makes need its hints for the equivalence check.
if {[llength $clock_gating] > 0 || $synth_power > 0} {
    file delete -force $build/hints
    write_hints $build/hints
}
report_results > $build/synth.rpt
report_cell_usage -flat > $build/synth_cells.rpt
report_checks -path_count 5 > $build/synth_paths.rpt
write_netlist $build/synth.v

source [file dirname [info script]]/common.tcl

# Power of one stage's database at the typical corner, for judging a recovery measure before
# routing. POWER_STAGE names the stage.
set stage $::env(POWER_STAGE)
set corners {TT}
open_stage $stage

# PARASITICS
if {$stage in {place cts}} {
    estimate_parasitics -placement
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
} else {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
}

# ACTIVITY
# The layout tool plays the ports of the bench's workload run (a VCD, POWER_VCD, of the scope
# POWER_SCOPE) through this netlist, so any netlist gets the activity of the same test.
if {[info commands ::hook_power_activity] eq ""} {
    error "power_trial: no tool hook plays a VCD through the netlist"
}
hook power_activity $::env(POWER_VCD) $::env(POWER_SCOPE)

# REPORT
set file $build/reports/power_trial_$stage.rpt
report_power > $file
set power [sta::design_power [sta::cmd_scene]]
set out [open $file a]
puts $out [format "power_trial %s: %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    $stage [expr {[lindex $power 3] * 1e3}] [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] \
    [expr {[lindex $power 2] * 1e3}]]
close $out
puts [exec tail -1 $file]

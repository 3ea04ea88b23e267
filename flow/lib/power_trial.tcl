source [file dirname [info script]]/common.tcl

# Power of one stage's database at the typical corner, for judging a recovery measure before
# routing. POWER_STAGE names the stage, or final for a release's finished database, which is no
# stage of the flow and so is marked here as holding the built tree.
set stage $::env(POWER_STAGE)
set corners {TT}
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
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
if {[info exists ::env(POWER_REPORT)]} {
    set file $::env(POWER_REPORT)
}
report_power > $file
set power [sta::design_power [sta::cmd_scene]]
set out [open $file a]

# Macros and blocks: instance, master, then total, internal, switching and leakage power in mW
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
    foreach cell [get_cells -filter "ref_name == $master"] {
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
        puts $out [format "block %s %s %.3f %.3f %.3f %.3f" [string map {\\ {}} [get_full_name $cell]] $master \
            [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    }
}

puts $out [format "power_trial %s: %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    $stage [expr {[lindex $power 3] * 1e3}] [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] \
    [expr {[lindex $power 2] * 1e3}]]
close $out
puts [exec tail -1 $file]

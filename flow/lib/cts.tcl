source [file dirname [info script]]/common.tcl

open_stage place

# CLOCK TREE
source $flow_dir/$level/clock.tcl
detailed_placement

# The SDC is read again with the tree marked as built, because port delays count from the
# registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# POWER RECOVERY
# Spare setup slack goes to a slower threshold voltage, which only slows paths, so hold is left
# as repaired.
if {[llength $vt_recovery_steps] > 0} {
    source $flow_dir/lib/recover.tcl
    set to [vt_tag $vt_recovery_to]
    set from [lmap vt $vts { expr {[vt_tag $vt] eq $to ? [continue] : [vt_tag $vt]} }]
    recover_threshold_voltage $from $to $setup_margin $vt_recovery_steps
}
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts

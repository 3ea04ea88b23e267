# ROUTED REPAIR
# Slack is read on extracted wires here, so the last setup and hold misses of the global route
# are mended on the routed database. Hold repair runs only if an end misses the routed margin,
# because a pass over a design that meets it still pads up to 2,000 ends that meet it narrowly,
# and that puts the top's delay cells over the specification's 7% of cell area.
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -min] < $routed_hold_margin} {
    repair_timing -hold -hold_margin $routed_hold_margin
}

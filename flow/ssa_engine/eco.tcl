# ROUTED REPAIR
# Slack is read on extracted wires here, so the last setup and hold misses of the global route
# are mended on the routed database.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

source [file dirname [info script]]/common.tcl

open_stage cts

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $build/reports/groute_congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -verbose -congestion_report_file $build/reports/groute_congestion.rpt

estimate_parasitics -global_routing
save_stage groute

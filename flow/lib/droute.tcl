source [file dirname [info script]]/common.tcl

open_stage groute

# Guides are not kept in the database, so the global route is run again first.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $build/reports/droute_antennas.rpt

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $build/droute.odb
write_def $build/droute.def
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_stage droute

source [file dirname [info script]]/common.tcl

open_stage droute
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# LEVEL EDITS
# The level's eco.tcl changes cells only. Nets whose pins it moves are routed again below.
global_route -start_incremental
source $flow_dir/$level/eco.tcl
detailed_placement
check_placement
global_route -end_incremental

# ROUTE WHAT CHANGED
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
save_stage eco

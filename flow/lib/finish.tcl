source [file dirname [info script]]/common.tcl

open_stage [lindex $stages [expr {[lsearch $stages finish] - 1}]]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL CHECKS
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
detailed_route -check_only -output_drc $build/reports/finish_drc.rpt
check_antennas -report_file $build/reports/finish_antennas.rpt

# OUTPUTS
write_verilog $build/final.v
write_spef $build/$top.spef
write_abstract_lef -bloat_occupied_layers $build/$top.lef
save_stage finish
file copy -force $build/finish.odb $build/final.odb
file copy -force $build/finish.def $build/final.def

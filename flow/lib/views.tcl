source [file dirname [info script]]/common.tcl

# One corner a session, because with several loaded every view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set free_case_ports {}

# The view must not count a driving cell into its arcs, so those lines are left out of the SDC.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set sdc $build/views.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $out

open_stage finish
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${top}_$corner $build/${top}_$corner.lib

source flow/lib/kit.tcl

set cases $::env(HANDOFF_CASES)
set out $::env(HANDOFF_OUT)

# LIBRARIES AND NETLIST
foreach file [kit_libs SS {LVT SLVT}] { read_liberty $file }
read_lef [kit_tech_lef]
foreach file [kit_cell_lefs {LVT SLVT}] { read_lef $file }
read_verilog $cases/case_tile.v
link_design ssa_tile

# CONSTRAINTS
# As in the views stage, the driving cell is left out of the SDC.
set source [open $cases/case_func.sdc]
set lines [split [read $source] \n]
close $source
set sdc $out/case_views.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target
read_sdc $sdc
set_propagated_clock [all_clocks]

# VIEW
# The layout tool's additions for views, as in the views stage
read_spef $cases/case_tile.spef
source $::env(PNR_HOOKS)
hook_views
write_timing_model -library_name ssa_tile_SS $out/case_SS.lib
source flow/lib/tables.tcl
retime_tables $out/case_SS.lib

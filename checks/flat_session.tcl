source flow/lib/kit.tcl

# INPUTS
set corner $::env(FLAT_CORNER)
set role [dict get {SS slow FF fast} $corner]
set inputs [dict create]
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
    set file $::env(FLAT_$name)
    if {![file readable $file]} { error "cannot read $file" }
    dict set inputs $name $file
}

# LIBRARIES
# The tile is read as its netlist, so its own Liberty views are left out.
foreach file [kit_libs $corner {LVT SLVT}] { read_liberty $file }
foreach sram {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $kit_dir/lib/NLDM/$sram.lib
}

# NETLISTS
read_verilog [dict get $inputs TILE_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design ssa_engine

set tiles [lsearch -all -inline -exact -index 1 \
    [lmap cell [get_cells *] { list $cell [get_property $cell ref_name] }] ssa_tile]
set tiles [lmap entry $tiles { lindex $entry 0 }]
if {[llength $tiles] == 0} { error "no instance of ssa_tile in the top netlist" }

# PARASITICS
read_spef [dict get $inputs TOP_SPEF]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] [dict get $inputs TILE_SPEF]
}

# CONSTRAINTS
# The SDC picks its SRAM derates by the corner's role, and reads port budgets from the built tree.
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc [dict get $inputs SDC]
set_propagated_clock [all_clocks]

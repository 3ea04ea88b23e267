source [file dirname [info script]]/common.tcl
source $flow_dir/lib/scan.tcl

# NETLIST
read_libraries $corners
read_lefs
read_verilog $build/synth.v
link_design $top
read_constraints
set_layer_rules
hook open

# SCAN FLOPS
# The swap comes first, so that the outline is sized for the cells that it will hold.
if {[llength $scan_groups] > 0} {
    swap_scan_flops
}

# OUTLINE AND MACROS
source $flow_dir/$level/floorplan.tcl

# TRACKS
source $kit_dir/openRoad/make_tracks.tcl
hook tracks
set_route_layers

# MACROS
# Placing a macro on its track grid needs the tracks first.
if {[file exists $flow_dir/$level/macros.tcl]} {
    source $flow_dir/$level/macros.tcl
}

# PINS
source $flow_dir/$level/pins.tcl

# TAPS
set tap [kit_cell TAPCELL [lindex $vts 0]]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap -halo_width_x 2 -halo_width_y 2

# POWER GRID
source $flow_dir/$level/pdn.tcl
pdngen

save_stage floorplan

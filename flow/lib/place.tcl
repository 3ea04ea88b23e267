source [file dirname [info script]]/common.tcl
source $flow_dir/lib/scan.tcl

open_stage floorplan

# FIRST PLACEMENT
# By wire length alone, since it only gives the scan stitch its flop locations.
global_placement -density $place_density -skip_io

# SCAN CHAINS
if {[llength $scan_groups] > 0} {
    stitch_scan_chains $scan_groups $scan_column_width
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# ELECTRICAL REPAIR
# Ports held by case analysis (the scan enable) are buffered as well, or they keep every load.
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# Ideal clocks still, so hold waits for the tree.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage place

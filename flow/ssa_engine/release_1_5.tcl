# 1.50 GHZ GRADE
# Release 1.5 keeps release 1.2's settings and places the spare pool after the routed ECO.
source [file dirname [info script]]/release_1_2.tcl
set stages {floorplan place cts groute droute eco spares finish}
set spare_kinds_file [file dirname [info script]]/spares_1_5.tsv
set spare_clusters_file [file dirname [info script]]/spare_clusters_1_5.tsv

# ROUTED ECO
# At 667 ps sign-off read act_tdata[549] into the stream skid 0.4 ps short of hold at FF where
# the routed ECO had repaired it to 2 ps past a reference 3 ps early. The skid's registers are
# clocked about 29 ps after the FF mean, so these ports need the most hold, and the budgets
# here count 6 ps early.
set port_hold_allowance 6

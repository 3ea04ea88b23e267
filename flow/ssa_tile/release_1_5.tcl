# 1.50 GHZ GRADE
# Release 1.5 keeps release 1.2's settings and places the spare pool after the routed ECO.
source [file dirname [info script]]/release_1_2.tcl
set stages {floorplan place cts groute droute eco spares finish}
set spare_kinds_file [file dirname [info script]]/spares_1_5.tsv
set spare_clusters_file [file dirname [info script]]/spare_clusters_1_5.tsv

# The chip keeps release 1.4's outline, whose core is 1274 sites by 256 rows (68.80 x 69.12 um).
set core_size {1274 256}

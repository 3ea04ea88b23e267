# CLOCK TREE
# Skew is bounded, or the tree builder spends it on data paths. The slew aim holds at the slow
# corner, which keeps the clock pins well inside the limit at the typical one.
set buffers [lmap size {4 6f 8 12f} { kit_cell BUFx$size [lindex $vts 0] }]
clock_tree_synthesis -buf_list $buffers -root_buf [kit_cell BUFx12f [lindex $vts 0]] \
    -max_skew $clock_skew -max_slew $clock_slew -sink_clustering_size 24

# CLOCK TREE
# Skew is bounded, or the tree builder spends it on data paths. The slew aim holds at the slow
# corner, which keeps the clock pins well inside the limit at the typical one.
set buffers [lmap size $clock_buffer_sizes { kit_cell BUFx$size [lindex $vts 0] }]
clock_tree_synthesis -buf_list $buffers -root_buf [kit_cell BUFx$clock_root_size [lindex $vts 0]] \
    -max_skew $clock_skew -max_slew $clock_slew -sink_clustering_size $clock_cluster

# TREE
# Clock gates listed as leaves drive their registers with no tree behind
# them, and the leaves aim at the stage's slew.
if {[llength $leaf_cells] > 0} {
  set_cts_config -leaf_gates $leaf_cells
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_sink_cluster

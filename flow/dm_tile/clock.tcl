# dm_tile clock tree, rooted at the clock pin in the middle of the north edge.
# Nearly every flop sits behind one of the 47 clock gates, and the builder
# delays the few ungated ones (the port registers) to the gated branches.
clock_tree_synthesis -root_buf $tree_root_buffer -tree_buf $tree_buffer \
  -sink_clustering_buffer $tree_leaf_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets

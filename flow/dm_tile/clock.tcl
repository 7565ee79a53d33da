# dm_tile clock tree, rooted at the clock pin in the middle of the north edge.
# Nearly every flop sits behind one of the 47 clock gates, and the builder
# delays the few ungated ones (the port registers) to the gated branches.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

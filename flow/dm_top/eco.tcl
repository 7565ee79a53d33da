# dm_top ECO: one round of electrical and hold repair, and no setup repair.
# On the routed top the only setup misses are the free scan_en's paths into
# the fab_clk flops (see setup.tcl), and repair_timing -setup on them either
# crashed (UnbufferMove) or stopped on the scan_en tree's global routes
# (RSZ-0074).
set eco_rounds 1
set eco_repairs [list \
  repair_design \
  [list repair_timing -hold -hold_margin $hold_margin]]

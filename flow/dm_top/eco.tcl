# dm_top ECO: one round of electrical and hold repair, and no setup repair.
# The functional setup paths met timing at the end of routing in every run so
# far, and repair_timing -setup on the routed top crashed (UnbufferMove) or
# stopped on the scan_en tree's global routes (RSZ-0074).
set eco_rounds 1
set eco_repairs [list \
  repair_design \
  [list repair_timing -hold -hold_margin $hold_margin]]

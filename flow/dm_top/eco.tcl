# dm_top ECO: one round of the common repairs. The free scan_en's paths into
# the fab_clk flops stay open whatever the repair does (see setup.tcl), so a
# second round would only repeat the first.
set eco_rounds 1

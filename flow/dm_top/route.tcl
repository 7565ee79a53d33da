# dm_top routing: no repair round after detailed routing. There
# repair_timing -setup stopped with RSZ-0074 (a scan_en leaf net whose global
# route reached one of its seven pins). The ECO stage repairs slew,
# capacitance and hold on the routed database.
set route_repairs {}

# Hold came out 21 ps below the global route's figure once routed (+7.1 to
# -13.9 ps), and the ECO stage then needed a second detailed route for it.
# The top repairs hold at global route to a margin of 35 ps.
set hold_margin 35

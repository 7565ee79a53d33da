# dm_top routing: no repair round after detailed routing. There
# repair_timing -setup stopped with RSZ-0074 (a scan_en leaf net whose global
# route reached one of its seven pins). The ECO stage repairs slew,
# capacitance, hold and setup on the routed database.
set route_repairs {}


# No repair round after detailed routing, since repair_timing -setup stops
# there with RSZ-0074 on a scan_en leaf net. The ECO stage repairs the
# routed database instead.
set route_repairs {}


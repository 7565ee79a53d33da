# Routing stage
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reroute.tcl

read_db $build_dir/4_cts.odb
set_dont_use $dont_use
set_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Repairs on the extracted parasitics after detailed routing, which the
# level may change
set route_repairs [list \
  [list repair_timing -setup -setup_margin $setup_margin] \
  [list repair_hold -hold_margin $hold_margin]]

# Layer adjustments and repairs of the level
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# Global route. It stops with an error on any overflow that is left.
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_stage 5_global

repair_design
restore_spares
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
restore_spares
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_cells 5_global
report_timing_stage 5_global

# Detailed routing starts only from timing that is nearly met
if {[sta::worst_slack_cmd max] < -$route_start_slack * 1e-12} {
  error "setup slack at global route is below -$route_start_slack ps"
}

repair_antennas
check_antennas

set route_args [list -output_drc $report_dir/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair on extracted parasitics, with the constraints read again for the
# routed tree
set spef $build_dir/5_route.spef
extract_corners $spef
read_constraints
free_scan_enable
report_timing_stage 5_detailed
if {[llength $route_repairs]} {
  repair_round $route_repairs $route_args
}

check_antennas
set violations [route_violations $report_dir/5_route_drc.rpt]
puts "router violations: $violations"
report_cells 5_route
write_db $build_dir/5_route.odb

extract_corners $spef
read_constraints
free_scan_enable
report_clock_tree 5_route
report_timing_stage 5_route

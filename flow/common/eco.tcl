# ECO stage. With nothing open at the loaded corners, the routed database
# passes on unchanged and the report says so.
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reroute.tcl

read_db $build_dir/5_route.odb
set_dont_use $dont_use
set_layers
set spef $build_dir/7_eco.spef
extract_corners $spef
set ::clock_tree_built 1
read_constraints
free_scan_enable

# Rounds and repairs, which the level may change or add to
set eco_rounds 2
set eco_repairs [list \
  repair_design \
  [list repair_timing -setup -setup_margin $setup_margin] \
  [list repair_hold -hold_margin $hold_margin]]
set route_args [list -output_drc $report_dir/7_eco_drc.rpt -verbose 1]
source flow/$level/eco.tcl

# Neither the kit nor the constraints set a fanout limit, and OpenSTA's
# fanout count crashes without one, so fanout is not counted here
proc open_items {} {
  return [dict create \
    setup_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc items_open {items} {
  return [expr {[dict get $items setup_ps] < 0 || [dict get $items hold_ps] < 0 ||
    [dict get $items slew] || [dict get $items capacitance]}]
}

set report [open $report_dir/7_eco.rpt w]
set round 0
set items [open_items]
puts $report "before: $items"

# Power recovery: cells on paths with slack above the margin at every
# loaded corner are sized down, then the repairs below run as before
if {$recover_power_percent > 0} {
  repair_round [list [list repair_timing -recover_power $recover_power_percent \
    -setup_margin $recover_margin]] $route_args
  extract_corners $spef
  read_constraints
  free_scan_enable
  set items [open_items]
  puts $report "power recovery: $items"
  puts $report "  router violations: [route_violations $report_dir/7_eco_drc.rpt]"
}
while {[items_open $items] && $round < $eco_rounds} {
  incr round
  repair_round $eco_repairs $route_args
  extract_corners $spef
  read_constraints
  free_scan_enable
  set items [open_items]
  puts $report "round $round: $items"
  puts $report "  router violations: [route_violations $report_dir/7_eco_drc.rpt]"
}

# A level's last step on the routed database, after every round: changes
# that need no wire and no placement, such as a swap between Vt flavors of
# one footprint (flow/LEVEL/eco.tcl). It returns the number of cells that it
# changed.
set final_changes 0
if {[llength [info procs eco_final]]} {
  set final_changes [eco_final $report]
  set items [open_items]
  puts $report "after the last step: $items"
}
if {$round == 0 && $recover_power_percent == 0 && !$final_changes} {
  puts $report "nothing open: the routed database passes on unchanged"
} elseif {[items_open $items]} {
  puts $report "still open after $round rounds"
}
close $report
puts [exec cat $report_dir/7_eco.rpt]

report_cells 7_eco
report_timing_stage 7_eco
write_db $build_dir/7_eco.odb

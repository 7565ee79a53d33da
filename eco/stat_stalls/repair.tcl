# STAT_STALLS ECO, second stage: repair rounds on the routed ECO at SS and
# FF (slew, capacitance, setup and hold), each judged on freshly extracted
# parasitics, with the 1.0 ECO stage's flat hold correction
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reroute.tcl
source eco/functional.tcl
source eco/stat_stalls/setup.tcl

read_db $build_dir/eco_3_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_layers
set spef $build_dir/eco_repair.spef
extract_corners $spef
set ::clock_tree_built 1

# The flat hold correction is taken from the 1.0 ECO stage's script, so
# that both use the same derate and input offset: the new event register
# is fed from out_ready, as the registers that needed it in 1.0 are.
set handle [open flow/dm_top/eco.tcl]
set text [read $handle]
close $handle
set first [string first "set flat_tile_early_derate" $text]
set last [string first "rename read_constraints read_constraints_sdc" $text]
if {$first < 0 || $last < $first} {
  error "eco: the flat hold correction is missing from flow/dm_top/eco.tcl"
}
eval [string range $text $first [expr {$last - 1}]]
rename read_constraints read_constraints_sdc
proc read_constraints {} {
  read_constraints_sdc
  flat_hold_view
}
read_constraints
free_scan_enable

proc open_items {} {
  return [dict create \
    setup_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# The detailed route of the changed nets alone stopped with DRT-1231 (a pin
# without an access point) on flops' SE pins that the ECO did not touch,
# three times in a row at the start of the router's second iteration, each
# after some 25 minutes and on other pins (the first run of this stage), as
# the 1.0 ECO stage's did on this top. The global route stays incremental,
# and the detailed route is a whole one on its guides, as in the 1.0 ECO
# stage (flow/dm_top/eco.tcl).
rename detailed_route detailed_route_stock
proc detailed_route {args} {
  eco_destroy_wires
  eco_detailed_route $::eco_log {*}$args
}
set eco_log $build_dir/logs/eco_4_repair.log
set route_args [list -output_drc $report_dir/eco_repair_drc.rpt -verbose 1]

# repair_design on the global routes' estimate works with 20% of margin on
# the limits, as the 1.0 ECO stage does. Setup is repaired only where it is
# open: repair_timing -setup on the routed 1.0 top crashed (UnbufferMove).
set report [open $report_dir/eco_repair.rpt w]
set items [open_items]
puts $report "before: $items"
for {set round 1} {$round <= 2} {incr round} {
  if {[dict get $items setup_ps] >= 0 && [dict get $items hold_ps] >= 0 &&
      ![dict get $items slew] && ![dict get $items capacitance]} {
    break
  }
  set repairs [list [list repair_design -slew_margin 20 -cap_margin 20]]
  if {[dict get $items setup_ps] < 0} {
    lappend repairs [list repair_timing -setup -setup_margin $setup_margin]
  }
  lappend repairs [list repair_timing -hold -hold_margin $hold_margin]
  repair_round $repairs $route_args
  extract_corners $spef
  read_constraints
  free_scan_enable
  set items [open_items]
  puts $report "round $round: $items"
  puts $report "  router violations: [route_violations $report_dir/eco_repair_drc.rpt]"
}
close $report
puts [exec cat $report_dir/eco_repair.rpt]

report_cells 7_eco
report_timing_stage 7_eco
write_db $build_dir/7_eco.odb

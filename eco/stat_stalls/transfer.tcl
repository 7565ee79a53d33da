# STAT_STALLS ECO, first stage: the new logic in the 1.0 final database,
# placed with every existing cell locked, its clock leaves and scan chains,
# and an incremental route of every net whose pins changed
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reroute.tcl
source eco/functional.tcl
source eco/stat_stalls/setup.tcl

read_db $eco_start
set block [ord::get_db_block]
set_dont_use $dont_use
set_layers
source $eco_edits
set start_cells [llength [$block getInsts]]

proc eco_changes {} {
  global eco_cells eco_pins eco_endpoints eco_peers eco_old_nets eco_added eco_removed
  global eco_clock_peer eco_clock_gate eco_chains build_dir report_dir
  set block [ord::get_db_block]

  # Netlist
  eco_apply $eco_cells $eco_pins $eco_endpoints $eco_peers
  eco_sweep $eco_old_nets
  puts "eco: [llength $eco_added] cells added, [llength $eco_removed] removed"
  set handle [open $report_dir/eco_removed.rpt w]
  foreach cell $eco_removed {
    puts $handle $cell
  }
  close $handle
  write_db $build_dir/eco_1_transfer.odb

  # Placement, with the fillers out and every other cell locked
  remove_fillers
  eco_seed_places $eco_added $eco_peers
  eco_legalize $eco_added

  # Leaves of the new clock gate, as the fourth counter's gate has them
  set map {}
  foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[string match u_regs.u_counters.counter\\\[3\\\].count* $name]} {
      dict set map [$inst getName] [string map {counter[3] counter[4]} $name]
    }
  }
  set peer_clock [[eco_iterm [eco_inst $eco_clock_peer] GCLK] getNet]
  set our_clock [[eco_iterm [eco_inst $eco_clock_gate] GCLK] getNet]
  $our_clock setSigType CLOCK
  set pairs [eco_copy_clock_tree $peer_clock $our_clock $map stat_stalls_clock]
  eco_place_clock_tree $pairs
  set twins [lmap pair $pairs {lindex $pair 0}]
  eco_legalize $twins
  foreach iterm [$our_clock getITerms] {
    if {[$iterm isInputSignal] && [cell_class [[$iterm getInst] getMaster]] eq "flop"} {
      error "eco: [[$iterm getInst] getName] is still on the clock gate's output"
    }
  }
  puts "eco clock: [llength $twins] buffers below $eco_clock_gate"
  lappend eco_added {*}$twins

  # Scan
  set flops [lsearch -all -inline -not -exact [lmap inst $eco_added {
    expr {[cell_class [$inst getMaster]] eq "flop" ? $inst : ""}}] {}]
  eco_stitch $flops {*}$eco_chains
  eco_chain_report $report_dir/scan_chains.rpt
  write_db $build_dir/eco_2_place.odb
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
set eco_log $build_dir/logs/eco_1_transfer.log
repair_round [list eco_changes] [list -output_drc $report_dir/eco_route_drc.rpt -verbose 1]
puts "eco route: [route_violations $report_dir/eco_route_drc.rpt] router violations"

report_cells eco_3_route
write_db $build_dir/eco_3_route.odb

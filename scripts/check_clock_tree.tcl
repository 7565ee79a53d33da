#!/usr/bin/env tclsh
# core_clk tree of dm_top and its tiles, flat, at SS and FF (tclsh).
# Skew at most 100 ps and insertion delay at most 595 ps from the core_clk
# port to every flop, and no register without a clock. SOURCE and SPEF as
# in scripts/flat_kit.tcl. Before the tree is built the clocks are
# propagated all the same, and fail.
source [file join [file dirname [info script]] flat_sessions.tcl]

set max_skew 100.0
set max_insertion 595.0

set out_dir $checks_dir/clock_tree/$source
set sessions {}
foreach corner {SS FF} {
  lappend sessions [list $corner [list MODE func CORNER $corner]]
}
set crashed [run_sessions scripts/flat_clock_tree.tcl $out_dir $sessions]

foreach session $sessions {
  lassign $session corner
  set figures [session_results $out_dir $corner $crashed]
  if {![dict size $figures]} {
    verdict 0 "clock_tree $corner: the session did not finish, see $out_dir/$corner.log"
    continue
  }
  set skew [dict get $figures flops_skew_ps]
  set insertion [dict get $figures flops_max_ps]
  verdict [expr {$skew <= $max_skew}] [format \
    "clock_skew %s: %.1f ps over %d flops (at most %.0f), insertion %.1f to %.1f ps" \
    $corner $skew [dict get $figures flops_count] $max_skew [dict get $figures flops_min_ps] $insertion]
  verdict [expr {$insertion <= $max_insertion}] [format \
    "clock_insertion %s: %.1f ps at %s (at most %.0f)" \
    $corner $insertion [dict get $figures flops_last] $max_insertion]
  set registers [dict get $figures registers_count]
  set unclocked [dict get $figures unclocked_count]
  if {$unclocked} {
    verdict 0 [format "clock_sinks %s: %d of %d registers have no clock, first %s" \
      $corner $unclocked $registers [dict get $figures unclocked_first]]
  } else {
    verdict [expr {$registers > 0}] [format "clock_sinks %s: all %d registers have a clock" \
      $corner $registers]
  }
  note [format "clock_srams %s: %d SRAM clock pins at %.1f to %.1f ps, all sinks %.1f to %.1f ps (skew %.1f)" \
    $corner [dict get $figures srams_count] [dict get $figures srams_min_ps] \
    [dict get $figures srams_max_ps] [dict get $figures all_min_ps] [dict get $figures all_max_ps] \
    [dict get $figures all_skew_ps]]
}

conclude clock_tree

#!/usr/bin/env tclsh
# Flat timing of dm_top with its eight tiles, both modes at SS and FF (tclsh)
#
# Each mode and corner is an sta session of its own (scripts/flat_session.tcl),
# and up to JOBS of them (default 4) run at once. SOURCE picks the netlists
# and parasitics as scripts/flat_kit.tcl describes: signoff (the default),
# final, or a stage such as 3_place, whose clocks stay ideal.
source [file join [file dirname [info script]] flat_sessions.tcl]

set out_dir $checks_dir/flat_timing/$source
set sessions {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    lappend sessions [list ${mode}_$corner [list MODE $mode CORNER $corner]]
  }
}
set crashed [run_sessions scripts/flat_session.tcl $out_dir $sessions]

# Worst slack of each mode and corner
set results {}
foreach session $sessions {
  lassign $session name
  set figures [session_results $out_dir $name $crashed]
  if {![dict size $figures]} {
    verdict 0 "flat_timing $name: the session did not finish, see $out_dir/$name.log"
    continue
  }
  dict set results $name $figures
  foreach check {setup hold} {
    set slack [dict get $figures ${check}_ps]
    verdict [expr {$slack >= 0}] [format \
      "flat_%s %s: worst slack %.1f ps, TNS %.1f ps, %d endpoints failing, worst at %s" \
      $check $name $slack [dict get $figures ${check}_tns_ps] \
      [dict get $figures ${check}_violations] [dict get $figures ${check}_endpoint]]
  }
}

# Broadcast to the tiles at the functional clock
foreach corner {SS FF} {
  if {![dict exists $results func_$corner]} {
    continue
  }
  set figures [dict get $results func_$corner]
  foreach {prefix label} {
    adv "advance enable, distribution register to the tiles' edge registers"
    adv_gates "advance enable, tile edge registers to the clock gates"
    bc_recip "broadcast reciprocal, distribution registers to the tiles' edge registers"
    bc_start "group start, distribution register to the tiles' edge registers"
  } {
    lassign [dict get $figures ${prefix}_late_arrival_ps] late_min late_max
    set setup [dict get $figures ${prefix}_setup_ps]
    set hold [dict get $figures ${prefix}_hold_ps]
    verdict [expr {$setup >= 0 && $hold >= 0}] [format \
      "flat_%s %s: setup %.1f ps, hold %.1f ps, latest arrival %.1f to %.1f ps over the tiles (spread %.1f ps), %s" \
      $prefix $corner $setup $hold $late_min $late_max [dict get $figures ${prefix}_late_spread_ps] $label]
    if {[dict exists $figures ${prefix}_unloaded] && [llength [dict get $figures ${prefix}_unloaded]]} {
      note "flat_$prefix $corner: no tile reads [dict get $figures ${prefix}_unloaded]"
    }
  }
}

# Enable report, enable.rpt, from the functional sessions
source [file join [file dirname [info script]] enable_report.tcl]

# Excerpt for the run record: the verdicts, the enable summary and the
# broadcast tables without the paths
set handle [open $out_dir/summary.txt w]
puts $handle "Flat timing of dm_top with eight dm_tile copies ($basis)"
puts $handle "Reports: $out_dir/MODE_CORNER.rpt, $out_dir/enable.rpt\n"
puts $handle [join $lines \n]
puts $handle "\n[join $enable_summary \n]"
foreach corner {SS FF} {
  if {[dict exists $results func_$corner]} {
    set report [open $out_dir/func_$corner.rpt]
    set text [read $report]
    close $report
    set start [string first "\nBroadcast from" $text]
    set end [string first "\nEnable paths to" $text $start]
    if {$end < 0} {
      set end [string length $text]
    }
    puts $handle "\nfunc $corner[string range $text $start $end-1]"
  }
}
close $handle

puts [join $enable_summary \n]
puts ""
conclude flat_timing

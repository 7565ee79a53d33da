#!/usr/bin/env tclsh
# Enable report from the functional flat timing sessions (tclsh)
#
# scripts/flat_timing.tcl sources this after its sessions. Run alone, it
# rebuilds enable.rpt from the sessions already in the output folder.
set alone [expr {[file normalize [info script]] eq [file normalize $argv0]}]
if {$alone} {
  source [file join [file dirname [info script]] flat_sessions.tcl]
  set out_dir $checks_dir/flat_timing/$source
  set crashed {}
}

set enable_signals {adv bc_recip bc_start}
set enable_tiles {}
for {set index 0} {$index < 8} {incr index} {
  lappend enable_tiles u_tile$index
}

# A session's row for one tile, {endpoints setup hold earliest latest}, or
# an empty list when any figure is missing or is not a number
proc enable_row {rows tile} {
  set row [lsearch -exact -inline -index 0 $rows $tile]
  if {[llength $row] != 6} {
    return {}
  }
  lassign $row tile endpoints setup hold latest earliest
  if {![string is integer -strict $endpoints] || $endpoints < 1} {
    return {}
  }
  # An unconstrained or untimed path reads NaN or about 1e30 here
  foreach value [list $setup $hold $latest $earliest] {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
      return {}
    }
  }
  return [list $endpoints $setup $hold $earliest $latest]
}

# The report_checks lines under "Enable path: SIGNAL CHECK" in a session
# report, from the startpoint to the slack line, or an empty string. The
# timer's warnings in between are left out.
proc enable_path {text signal check} {
  set start [string first "\nEnable path: $signal $check\n" $text]
  if {$start < 0} {
    return ""
  }
  set excerpt {}
  foreach line [lrange [split [string range $text $start+1 end] \n] 1 end] {
    if {[string match "Enable path: *" $line]} {
      break
    }
    if {![llength $excerpt] && ![string match "Startpoint: *" $line]} {
      continue
    }
    lappend excerpt $line
    if {[regexp {slack \((MET|VIOLATED)\)} $line]} {
      return [string trim [join $excerpt \n] \n]
    }
  }
  return ""
}

proc figure {value} {
  if {$value eq ""} {
    return missing
  }
  return [format %.1f $value]
}

# Figures of both functional sessions
set table [dict create]
set worst [dict create]
set paths [dict create]
set problems [dict create SS {} FF {}]
foreach corner {SS FF} {
  set name func_$corner
  set figures [session_results $out_dir $name $crashed]
  if {![dict size $figures]} {
    dict lappend problems $corner "$name.result is missing"
  }
  set text ""
  if {[file readable $out_dir/$name.rpt]} {
    set handle [open $out_dir/$name.rpt]
    set text [read $handle]
    close $handle
  } else {
    dict lappend problems $corner "$name.rpt is missing"
  }

  foreach signal $enable_signals {
    set rows {}
    if {[dict exists $figures ${signal}_tiles]} {
      set rows [dict get $figures ${signal}_tiles]
    }
    set complete 1
    foreach tile $enable_tiles {
      set row [enable_row $rows $tile]
      dict set table $signal $corner $tile $row
      if {![llength $row]} {
        dict lappend problems $corner "$signal has no figures for $tile"
        set complete 0
      }
    }

    # Worst over the eight tiles, and the spread of each arrival
    if {$complete} {
      set columns {}
      foreach tile $enable_tiles {
        foreach value [lrange [dict get $table $signal $corner $tile] 1 end] column {setup hold earliest latest} {
          dict lappend columns $column $value
        }
      }
      foreach column {setup hold earliest latest} {
        set values [dict get $columns $column]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        dict set worst $signal $corner $column [list $low $high]
        dict set worst $signal $corner ${column}_tile [lindex $enable_tiles [lsearch -exact -real $values $low]]
      }
    }

    # The worst path must be the one the table's worst slack comes from
    foreach check {setup hold} {
      set excerpt [enable_path $text $signal $check]
      dict set paths $signal $corner $check $excerpt
      if {$excerpt eq ""} {
        dict lappend problems $corner "no $check path for $signal in $name.rpt"
        continue
      }
      if {![regexp {(-?[0-9.]+)\s+slack \(} $excerpt -> slack]} {
        dict lappend problems $corner "the $check path of $signal has no slack figure"
        continue
      }
      if {$complete} {
        set expected [lindex [dict get $worst $signal $corner $check] 0]
        if {abs($slack - $expected) > 0.1} {
          dict lappend problems $corner \
            "the $check path of $signal reads $slack ps, its table $expected ps"
        }
      }
    }
  }
}

# Report
set report_file $out_dir/enable.rpt
set handle [open $report_file w]
puts $handle "Enable report of dm_top with eight dm_tile copies ($basis)"
puts $handle "Sessions: $out_dir/func_SS and func_FF (.result, .rpt)"
puts $handle ""
puts $handle "Figures are the worst path from the distribution registers to each tile's"
puts $handle "edge registers (their D pins). Arrivals count from the core_clk edge at the"
puts $handle "port, clock tree included, so the spread over the tiles holds the clock's"
puts $handle "arrival at each tile as well as the wire. All figures in ps."
foreach signal $enable_signals {
  puts $handle "\n$signal"
  puts $handle [format "%-8s %9s | %8s %8s %8s %8s | %8s %8s %8s %8s" \
    tile endpoints SS_setup SS_hold SS_early SS_late FF_setup FF_hold FF_early FF_late]
  foreach tile $enable_tiles {
    set cells {}
    set count ""
    foreach corner {SS FF} {
      set row [dict get $table $signal $corner $tile]
      if {[llength $row]} {
        set count [lindex $row 0]
        lappend cells {*}[lmap value [lrange $row 1 end] {figure $value}]
      } else {
        lappend cells missing missing missing missing
      }
    }
    if {$count eq ""} {
      set count missing
    }
    puts $handle [format "%-8s %9s | %8s %8s %8s %8s | %8s %8s %8s %8s" $tile $count {*}$cells]
  }
  foreach {label position} {worst 0 spread 1} {
    set cells {}
    foreach corner {SS FF} {
      if {![dict exists $worst $signal $corner]} {
        lappend cells missing missing missing missing
        continue
      }
      set figures [dict get $worst $signal $corner]
      if {$label eq "worst"} {
        lappend cells [figure [lindex [dict get $figures setup] 0]] \
          [figure [lindex [dict get $figures hold] 0]] \
          [figure [lindex [dict get $figures earliest] 0]] \
          [figure [lindex [dict get $figures latest] 1]]
      } else {
        lassign [dict get $figures earliest] early_low early_high
        lassign [dict get $figures latest] late_low late_high
        lappend cells "" "" [figure [expr {$early_high - $early_low}]] \
          [figure [expr {$late_high - $late_low}]]
      }
    }
    puts $handle [format "%-8s %9s | %8s %8s %8s %8s | %8s %8s %8s %8s" $label "" {*}$cells]
  }
}

puts $handle "\nWorst paths to the tiles' edge registers"
foreach signal $enable_signals {
  foreach corner {SS FF} {
    foreach check {setup hold} {
      puts $handle "\n$signal, $corner, $check"
      set excerpt [dict get $paths $signal $corner $check]
      if {$excerpt eq ""} {
        puts $handle "missing from func_$corner.rpt"
      } else {
        puts $handle $excerpt
      }
    }
  }
}

# Problems are listed at the end of the report too
foreach corner {SS FF} {
  foreach problem [dict get $problems $corner] {
    puts $handle "\nMISSING func_$corner: $problem"
  }
}
close $handle

# Short summary for the console and summary.txt
set enable_summary {}
lappend enable_summary "Enable at the tiles' edge registers, over u_tile0 to u_tile7 (ps, from the core_clk edge at the port)"
lappend enable_summary [format "%-9s %-6s %8s %8s  %-24s %s" signal corner setup hold \
  "earliest (spread)" "latest (spread)"]
foreach signal $enable_signals {
  foreach corner {SS FF} {
    if {![dict exists $worst $signal $corner]} {
      lappend enable_summary [format "%-9s %-6s %8s %8s  %-24s %s" $signal $corner \
        missing missing missing missing]
      continue
    }
    set figures [dict get $worst $signal $corner]
    set ranges {}
    foreach column {earliest latest} {
      lassign [dict get $figures $column] low high
      lappend ranges [format "%.1f to %.1f (%.1f)" $low $high [expr {$high - $low}]]
    }
    lappend enable_summary [format "%-9s %-6s %8.1f %8.1f  %-24s %s" $signal $corner \
      [lindex [dict get $figures setup] 0] [lindex [dict get $figures hold] 0] {*}$ranges]
  }
}

# One verdict per corner
foreach corner {SS FF} {
  set found [dict get $problems $corner]
  if {[llength $found]} {
    set shown [lrange $found 0 2]
    if {[llength $found] > 3} {
      lappend shown "and [expr {[llength $found] - 3}] more in $report_file"
    }
    verdict 0 "flat_enable $corner: report incomplete or inconsistent, [join $shown {, }]"
    continue
  }
  set setup_worst {}
  set hold_worst {}
  set spreads {}
  foreach signal $enable_signals {
    set figures [dict get $worst $signal $corner]
    lappend setup_worst [list [lindex [dict get $figures setup] 0] $signal [dict get $figures setup_tile]]
    lappend hold_worst [list [lindex [dict get $figures hold] 0] $signal [dict get $figures hold_tile]]
    lassign [dict get $figures latest] low high
    lappend spreads [format "%s %.1f" $signal [expr {$high - $low}]]
  }
  lassign [lindex [lsort -real -index 0 $setup_worst] 0] setup setup_signal setup_tile
  lassign [lindex [lsort -real -index 0 $hold_worst] 0] hold hold_signal hold_tile
  verdict [expr {$setup >= 0 && $hold >= 0}] [format \
    "flat_enable %s: adv, bc_recip, bc_start at u_tile0 to u_tile7, setup %.1f ps (%s at %s), hold %.1f ps (%s at %s), latest arrival spread %s ps, see %s" \
    $corner $setup $setup_signal $setup_tile $hold $hold_signal $hold_tile \
    [join $spreads ", "] $report_file]
}

if {$alone} {
  puts [join $enable_summary \n]
  conclude flat_enable
}

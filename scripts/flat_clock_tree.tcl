# One corner of scripts/check_clock_tree.tcl (sta, CORNER): clock arrival
# at every core_clk sink of the flat design, clocks propagated
set ::env(MODE) func
source scripts/flat_load.tcl
set_propagated_clock [all_clocks]

set out_dir $checks_dir/clock_tree/$source
file mkdir $out_dir
set report $out_dir/$corner.rpt
set results [open $out_dir/$corner.result.part w]

proc result {key value} {
  puts $::results [list $key $value]
}

# Rise arrivals in ps, late and early, at each sink. The SDC's derates
# apply, so the early arrival is 10% below the late one.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] $late $early]
  }
  return $found
}

# Insertion range and skew of a group of sinks, as a report line and results
proc figures {key label sinks} {
  if {![llength $sinks]} {
    error "no $label on core_clk"
  }
  set late [lsort -real -index 1 $sinks]
  set early [lsort -real -index 2 $sinks]
  lassign [lindex $late 0] first_name first_late
  lassign [lindex $late end] last_name last_late
  set earliest [lindex $early 0 2]
  set skew [expr {$last_late - $first_late}]
  result ${key}_count [llength $sinks]
  result ${key}_min_ps [format %.1f $first_late]
  result ${key}_max_ps [format %.1f $last_late]
  result ${key}_skew_ps [format %.1f $skew]
  result ${key}_early_min_ps [format %.1f $earliest]
  result ${key}_first $first_name
  result ${key}_last $last_name
  return [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f  %s .. %s" $label [llength $sinks] \
    $first_late $last_late $skew $earliest $first_name $last_name]
}

# Sinks: flop clock pins, and the SRAMs' clock pins on core_clk
set clock [get_clocks core_clk]
set flop_pins [all_registers -clock $clock -clock_pins -edge_triggered]
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_property $pin_clock name] eq "core_clk"} {
        lappend sram_pins $pin
      }
    }
  }
}
set flops [arrivals $flop_pins]
set srams [arrivals $sram_pins]

# A register cut off from both clocks would drop out of the figures above,
# so every register must carry a clock
set register_pins [all_registers -clock_pins -edge_triggered]
set unclocked {}
foreach pin $register_pins {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
result registers_count [llength $register_pins]
result unclocked_count [llength $unclocked]
result unclocked_first [expr {[llength $unclocked] ? [lindex $unclocked 0] : "none"}]

set handle [open $report w]
puts $handle "Clock tree of core_clk, flat, corner $corner, clocks propagated"
puts $handle "netlists: [level_netlist dm_top], [level_netlist dm_tile]"
puts $handle "parasitics: $parasitics"
puts $handle "rise arrivals from the core_clk port in ps, late unless marked early\n"
puts $handle [format "%-12s %7s %9s %9s %9s %9s  %s" sinks count min max skew early_min "first .. last"]
puts $handle [figures flops flops $flops]
puts $handle [figures srams "SRAM pins" $srams]
puts $handle [figures all "all sinks" [concat $flops $srams]]

# The same by level, for the tiles' part of the tree
puts $handle "\nFlops by place"
set by_place {}
foreach sink $flops {
  set place top
  regexp {^(u_tile\d+)/} [lindex $sink 0] -> place
  dict lappend by_place $place $sink
}
foreach place [lsort -dictionary [dict keys $by_place]] {
  puts $handle [figures $place $place [dict get $by_place $place]]
}
puts $handle "\nSRAM clock pins"
foreach sink $srams {
  puts $handle [format "%-50s %9.1f %9.1f" {*}$sink]
}
close $handle

# Path skew of launch and capture pairs, for comparison
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

close $results
file rename -force $out_dir/$corner.result.part $out_dir/$corner.result

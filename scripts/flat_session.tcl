# One flat timing session of scripts/flat_timing.tcl (sta, MODE and CORNER)
source scripts/flat_load.tcl

set out_dir $checks_dir/flat_timing/$source
file mkdir $out_dir
set name ${mode}_$corner
set report $out_dir/$name.rpt
set results [open $out_dir/$name.result.part w]

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc result {key value} {
  puts $::results [list $key $value]
}

proc tile_of {pin_name} {
  if {[regexp {^(u_tile\d+)/} $pin_name -> tile]} {
    return $tile
  }
  return top
}

# Summary of the whole design
set handle [open $report w]
puts $handle "Flat timing of dm_top with eight dm_tile copies, mode $mode, corner $corner"
puts $handle "netlists: [level_netlist dm_top], [level_netlist dm_tile]"
puts $handle "parasitics: $parasitics"
puts $handle "clocks: [expr {$clocks_propagated ? "propagated" : "ideal (no clock tree yet)"}]"
close $handle
report_parasitic_annotation >> $report

foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  result ${label}_ps [ps $worst]
  result ${label}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  result ${label}_violations [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  result ${label}_endpoint [expr {[llength $ends] ? [get_full_name [[lindex $ends 0] pin]] : "none"}]
}
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $report

# The register that drives a tile input, through buffers and inverters
proc source_register {pin} {
  set starts [get_fanin -to $pin -flat -startpoints_only]
  if {[llength $starts] != 1} {
    error "[get_full_name $pin] has [llength $starts] startpoints, not one register"
  }
  set start [lindex $starts 0]
  set cell [get_cells -of_objects $start]
  if {![get_property $start is_clock] || ![string match {*DF*} [get_property $cell ref_name]]} {
    error "[get_full_name $pin] starts at [get_full_name $start], which is no register clock pin"
  }
  return $cell
}

# Functional endpoints that a register reaches: flop D pins and clock gate
# enables. Scan inputs do not count in this mode.
proc reached_endpoints {cells} {
  set ends {}
  foreach cell $cells {
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
      -flat -endpoints_only] {
      if {[get_property $pin lib_pin_name] ni {SI SE}} {
        lappend ends $pin
      }
    }
  }
  return $ends
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  return $pins
}

# Worst path to each endpoint, {pin slack arrival}, setup or hold
proc path_ends {from to side} {
  set found {}
  foreach path_end [find_timing_paths -from $from -to $to -path_delay $side \
    -group_path_count [expr {10 * [llength $to]}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend found [list [get_full_name [$path_end pin]] [ps [$path_end slack]] \
      [ps [$path_end data_arrival_time]]]
  }
  if {[llength $found] != [llength $to]} {
    error "[llength $to] endpoints but [llength $found] timed paths"
  }
  return $found
}

# Per tile: endpoints, worst setup and hold slack, latest and earliest arrival.
# Writes a table to the report and returns the rows.
proc group_report {title from to} {
  set setup [path_ends $from $to max]
  set hold [path_ends $from $to min]
  set rows {}
  foreach entry $setup {
    lassign $entry pin slack arrival
    set tile [tile_of $pin]
    dict incr count $tile
    dict lappend setup_slack $tile $slack
    dict lappend late $tile $arrival
  }
  foreach entry $hold {
    lassign $entry pin slack arrival
    set tile [tile_of $pin]
    dict lappend hold_slack $tile $slack
    dict lappend early $tile $arrival
  }
  set handle [open $::report a]
  puts $handle "\n$title"
  puts $handle [format "%-8s %9s %10s %10s %12s %12s" place endpoints setup_ps hold_ps late_arr_ps early_arr_ps]
  foreach tile [lsort -dictionary [dict keys $count]] {
    set row [list $tile [dict get $count $tile] \
      [tcl::mathfunc::min {*}[dict get $setup_slack $tile]] \
      [tcl::mathfunc::min {*}[dict get $hold_slack $tile]] \
      [tcl::mathfunc::max {*}[dict get $late $tile]] \
      [tcl::mathfunc::min {*}[dict get $early $tile]]]
    puts $handle [format "%-8s %9d %10.1f %10.1f %12.1f %12.1f" {*}$row]
    lappend rows $row
  }
  close $handle
  return $rows
}

# Figures over the eight tiles: worst slacks and the spread of the latest and
# earliest arrivals between tiles
proc tile_figures {prefix rows} {
  set tiles [lsearch -all -inline -index 0 -glob $rows u_tile*]
  if {[llength $tiles] != 8} {
    error "$prefix reaches [llength $tiles] tiles, not eight"
  }
  set late {}
  set early {}
  foreach column {2 3} label {setup_ps hold_ps} {
    set values {}
    foreach row $tiles {
      lappend values [lindex $row $column]
    }
    result ${prefix}_$label [tcl::mathfunc::min {*}$values]
  }
  foreach row $tiles {
    lappend late [lindex $row 4]
    lappend early [lindex $row 5]
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_max [tcl::mathfunc::max {*}$early]
  result ${prefix}_late_arrival_ps [list $late_min $late_max]
  result ${prefix}_late_spread_ps [format %.1f [expr {$late_max - $late_min}]]
  result ${prefix}_early_arrival_ps [list $early_min $early_max]
  result ${prefix}_early_spread_ps [format %.1f [expr {$early_max - $early_min}]]
}

# The broadcast to the tiles, which only matters at the functional clock
proc broadcast_report {} {
  set handle [open $::report a]
  puts $handle "\nBroadcast from the distribution registers (arrivals from the core_clk edge at the port)"
  close $handle
  foreach {signal pattern} {adv adv bc_recip {bc_recip[*]} bc_start bc_start} {
    broadcast_signal $signal $pattern
  }

  # Worst paths into the tiles, which scripts/enable_report.tcl copies out
  # by these headings
  set handle [open $::report a]
  puts $handle "\nEnable paths to the tiles' edge registers"
  close $handle
  dict for {signal pins} $::enable_ends {
    lassign $pins from to
    foreach {side check} {max setup min hold} {
      set handle [open $::report a]
      puts $handle "\nEnable path: $signal $check"
      close $handle
      report_checks -from $from -to $to -path_delay $side -format full \
        -fields {slew capacitance fanout input_pin} -digits 1 >> $::report
    }
  }
}

proc broadcast_signal {signal pattern} {
  # The distribution register of each bit, shared by all eight tiles. A bit
  # that no tile reads has no path to time.
  set registers {}
  set unloaded {}
  foreach tile $::tiles {
    set pins [get_pins $tile/$pattern]
    if {![llength $pins]} {
      error "$tile has no $signal pin"
    }
    foreach pin $pins {
      set bit [string range [get_full_name $pin] [string length $tile/] end]
      if {![llength [get_fanout -from $pin -flat -endpoints_only]]} {
        dict set unloaded $bit 1
        continue
      }
      set register [get_full_name [source_register $pin]]
      if {[dict exists $registers $bit] && [dict get $registers $bit] ne $register} {
        error "$signal: $bit of $tile comes from $register, other tiles from [dict get $registers $bit]"
      }
      dict set registers $bit $register
    }
  }
  set cells [get_cells [lsort -unique [dict values $registers]]]
  result ${signal}_registers [lsort -unique [dict values $registers]]
  result ${signal}_unloaded [dict keys $unloaded]

  set title "$signal: distribution registers [lsort -dictionary -unique [dict values $registers]]"
  if {[dict size $unloaded]} {
    append title "\n(no tile reads [dict keys $unloaded])"
  }
  set ends [reached_endpoints $cells]
  set rows [group_report $title [clock_pins $cells] $ends]
  tile_figures $signal $rows

  # Tile rows and the tiles' edge registers for the enable report. A top
  # register that the same bit reaches stays out of it.
  result ${signal}_tiles [lsearch -all -inline -index 0 -glob $rows u_tile*]
  set tile_ends {}
  foreach pin $ends {
    if {[tile_of [get_full_name $pin]] ne "top"} {
      lappend tile_ends $pin
    }
  }
  dict set ::enable_ends $signal [list [clock_pins $cells] $tile_ends]

  # The advance enable goes on from each tile's edge register to its clock
  # gates and flops
  if {$signal eq "adv"} {
    set edge_cells {}
    foreach pin $tile_ends {
      lappend edge_cells [get_cells -of_objects $pin]
    }
    set gates {}
    set flops {}
    foreach pin [reached_endpoints $edge_cells] {
      if {[get_property $pin lib_pin_name] eq "ENA"} {
        lappend gates $pin
      } else {
        lappend flops $pin
      }
    }
    set names {}
    foreach cell $edge_cells {
      lappend names [get_full_name $cell]
    }
    result adv_edge_registers $names
    tile_figures adv_gates [group_report "adv: tile edge registers to their clock gate enables" \
      [clock_pins $edge_cells] $gates]
    tile_figures adv_flops [group_report "adv: tile edge registers to the flops they reach" \
      [clock_pins $edge_cells] $flops]
  }
}

set enable_ends {}
if {$mode eq "func"} {
  broadcast_report
}
close $results
file rename -force $out_dir/$name.result.part $out_dir/$name.result

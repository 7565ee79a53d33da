# Checks and reports shared by the stages

proc microns2 {area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob $name {
    SDF* - DFF* { return flop }
    ICG* { return icg }
    BUF* - HB* { return buffer }
    TIE* { return tie }
    TAPCELL* - FILL* - DECAP* { return physical }
  }
  return logic
}

# The port (clock) that drives a clock pin, through clock gates and buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# A first stage of a synchronizer, by the level's name patterns
proc first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Area of every cell but taps and fill
proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "physical"} {
      set area [expr {$area + [microns2 [expr {[$master getWidth] * [$master getHeight]}]]}]
    }
  }
  return $area
}

# Cell counts by class and Vt, area and utilization
proc report_cells {stage} {
  global report_dir
  set block [ord::get_db_block]
  set counts [dict create macro 0 flop 0 icg 0 buffer 0 tie 0 logic 0 physical 0]
  set areas $counts
  set slvt 0
  set logical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    set area [microns2 [expr {[$master getWidth] * [$master getHeight]}]]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    if {$class ni {macro physical}} {
      incr logical
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core_area [microns2 [[$block getCoreArea] area]]
  set used 0.0
  foreach class {macro flop icg buffer tie logic} {
    set used [expr {$used + [dict get $areas $class]}]
  }

  set handle [open $report_dir/${stage}_cells.rpt w]
  puts $handle [format "%-10s %8s %12s" class cells area_um2]
  dict for {class count} $counts {
    puts $handle [format "%-10s %8d %12.1f" $class $count [dict get $areas $class]]
  }
  puts $handle [format "%-10s %8d %12.1f" total $logical $used]
  puts $handle [format "slvt_pct %.1f" [expr {$logical ? 100.0 * $slvt / $logical : 0}]]
  if {$core_area > 0} {
    puts $handle [format "core_area_um2 %.1f" $core_area]
    puts $handle [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
  }
  close $handle
  puts [exec cat $report_dir/${stage}_cells.rpt]
}

# Worst paths, slack and electrical violations
proc report_timing_stage {stage} {
  global report_dir
  set file $report_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set summary $report_dir/${stage}_slack.rpt
  report_worst_slack -max -digits 1 > $summary
  report_tns -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  puts [exec cat $summary]
}

# Every check_setup item, unconstrained endpoints included
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup is not clean"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin on a net of its kind, and each supply net a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net of their kind"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Registers at the ports: the flops that an input reaches, or that drive an
# output, through buffers only. Clock and scan ports are left out.
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match scan_* $name] || $name in $clock_ports || $net eq "NULL" ||
        [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach inst [registers_after $net] {
        dict set found [$inst getName] $inst
      }
    } else {
      foreach inst [registers_before $net] {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_class [$inst getMaster]] {
      flop { lappend found $inst }
      buffer { lappend found {*}[registers_after [[$inst findITerm Y] getNet]] }
    }
  }
  return $found
}

proc registers_before {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  switch [cell_class [$inst getMaster]] {
    flop { return [list $inst] }
    buffer { return [registers_before [[$inst findITerm A] getNet]] }
  }
  return {}
}

# Late clock arrival (ps) at each register's clock pin, by corner
proc register_latencies {} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set corner [lindex [$path tag] 1]
      dict set latencies $corner $name [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return $latencies
}

# Insertion delay, skew and the spread of the port registers around the
# mean arrival, at each loaded corner
proc report_clock_tree {stage} {
  global report_dir
  set file $report_dir/${stage}_clock.rpt
  report_clock_latency -digits 1 > $file
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file

  set ports [lmap inst [port_registers] {$inst getName}]
  set handle [open $file a]
  puts $handle [format "\n%-8s %9s %8s %8s %8s %8s %10s" corner registers min mean max spread port_offset]
  dict for {corner arrivals} [register_latencies] {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset 0.0
    foreach name $ports {
      if {[dict exists $arrivals $name]} {
        set offset [expr {max($offset, abs([dict get $arrivals $name] - $mean))}]
      }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $handle [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f %10.1f" $corner [llength $values] \
      $low $mean $high [expr {$high - $low}] $offset]
  }
  puts $handle "port registers: [llength $ports]"
  close $handle
  puts [exec tail -[expr {[llength [sta::scenes]] + 2}] $file]
}

# Spare flops and clock gates are left free for the tree builder, so repair
# can resize them inside their fixed islands, where the larger cell overlaps
# its neighbour. Each goes back to its own size, and a flop that had been
# sized up for its scan output's load gets a buffer to drive it instead.
proc restore_spares {} {
  global base_buffer
  set block [ord::get_db_block]
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [cell_class [$inst getMaster]] ni {flop icg}} {
      continue
    }
    set planned [dict get {flop SDFHx1_ASAP7_75t_L icg ICGx1_ASAP7_75t_L} [cell_class [$inst getMaster]]]
    if {[[$inst getMaster] getName] eq $planned} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $planned]
    incr restored
    if {[cell_class [$inst getMaster]] ne "flop"} {
      continue
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $base_buffer] scan_buffer_$name]
    set feed [odb::dbNet_create $block scan_feed_$name]
    $output disconnect
    $output connect $feed
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "ENA" && [string match [regsub {_ff\d+$} $name {}]_icg [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  if {$restored} {
    puts "spares: $restored resized spare cells restored"
  }
}

# Row sites that no cell covers, once the placement is legal
proc free_row_sites {} {
  set block [ord::get_db_block]
  set rows_area 0
  set site_area 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_area [expr {[$site getWidth] * [$site getHeight]}]
    set rows_area [expr {$rows_area + [$row getSiteCount] * $site_area}]
  }
  set cells_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells_area [expr {$cells_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {($rows_area - $cells_area) / $site_area}]
}

# No net may carry an instance's name: SPEF readers then take the net's
# nodes for that instance's pins, and Verilog readers refuse the netlist
proc check_names {} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "[llength $clashes] nets are named like instances: [lrange $clashes 0 4]"
  }
}

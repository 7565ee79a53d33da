# Functional ECO on a finished database: the new cells and connections that
# eco/cones.py derived from the two netlists, the sweep of the gates that
# they leave unread, placement of the new cells with every other cell
# locked, the clock leaves of new registers and their scan stitching

# Instance names in the database escape the brackets of the netlist's names
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net that carries a port's signal to the core: through the port buffer
# and any chain of single buffers behind it
proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[cell_class [$inst getMaster]] ne "buffer"} {
      return $net
    }
    set net [[eco_iterm $inst Y] getNet]
  }
}

# The database net of a reference from eco/cones.py
proc eco_net {reference} {
  global eco_new_nets
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend eco_new_nets $net
      }
      return $net
    }
    cell {
      lassign $reference - name pin
      set iterm [eco_iterm [eco_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {[ _ ] _ . _} $name]_$pin]
        $iterm connect $net
        lappend eco_new_nets $net
      }
      return $net
    }
    port {
      return [eco_port_net [lindex $reference 1]]
    }
    default {
      error "eco: reference $reference has no net in the database"
    }
  }
}

# Cells, their connections and the endpoints' new nets. A register is
# created as its scan twin. A pin that the netlist ties to a port (clock,
# scan enable) on a new register or clock gate takes the net of the same pin
# of its peer, an existing cell named by the ECO.
proc eco_apply {cells pins endpoints peers} {
  global scan_twins eco_new_nets eco_added eco_old_nets
  set block [ord::get_db_block]
  set eco_new_nets {}
  set eco_added {}
  set eco_old_nets {}

  foreach cell $cells {
    lassign $cell name master_name
    if {[dict exists $scan_twins [regsub {_ASAP7_75t_\w+$} $master_name ""]]} {
      set twin [dict get $scan_twins [regsub {_ASAP7_75t_\w+$} $master_name ""]]
      set master_name [regsub {^\w+?(_ASAP7_75t_\w+)$} $master_name "$twin\\1"]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [eco_db_name $name]]
    if {$inst eq "NULL"} {
      error "eco: $name already exists"
    }
    lappend eco_added $inst
  }

  foreach pin $pins {
    lassign $pin name pin_name reference
    set inst [eco_inst $name]
    if {[lindex $reference 0] eq "port" && [cell_class [$inst getMaster]] in {flop icg}} {
      set net [[eco_iterm [eco_inst [eco_peer $peers $name]] $pin_name] getNet]
    } else {
      set net [eco_net $reference]
    }
    [eco_iterm $inst $pin_name] connect $net
  }

  # Scan enable of the new registers from their peers; the scan input is
  # stitched after placement
  foreach inst $eco_added {
    if {[cell_class [$inst getMaster]] eq "flop"} {
      set peer [eco_inst [eco_peer $peers [$inst getName]]]
      [eco_iterm $inst SE] connect [[eco_iterm $peer SE] getNet]
    }
  }

  foreach endpoint $endpoints {
    lassign $endpoint name pin_name reference
    set iterm [eco_iterm [eco_inst $name] $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    if {$old ne "NULL"} {
      lappend eco_old_nets $old
    }
  }
}

# The existing cell that a new one sits beside: PEERS pairs a glob pattern
# (brackets taken literally) with a string map from the new name to the
# existing one
proc eco_peer {peers name} {
  set name [string map {\\[ [ \\] ]} $name]
  foreach {pattern map} $peers {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return [string map $map $name]
    }
  }
  error "eco: no peer for $name"
}

# Gates that the new endpoints no longer read, back from the nets that the
# endpoints left. Registers, macros and ports are never removed.
proc eco_sweep {nets} {
  global eco_removed
  set block [ord::get_db_block]
  set eco_removed {}
  set names [lmap net $nets {$net getName}]
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set read 1
      }
    }
    if {$read || $driver eq "" || [cell_class [$driver getMaster]] ni {logic buffer}} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend names [$input getName]
      }
    }
    lappend eco_removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

proc eco_location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc eco_place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# First places: a new register or clock gate on its peer, a new gate at the
# mean of the cells that it connects to, found by repeated averaging.
# Nets of more than 24 pins (clock, scan enable, resets) do not pull.
proc eco_seed_places {cells peers} {
  set places {}
  foreach inst $cells {
    if {[cell_class [$inst getMaster]] in {flop icg}} {
      dict set places [$inst getName] [eco_location [eco_inst [eco_peer $peers [$inst getName]]]]
    }
  }
  set gates [lsearch -all -inline -not -exact [lmap inst $cells {
    expr {[dict exists $places [$inst getName]] ? "" : $inst}}] {}]
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $gates {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $places [$neighbour getName]]} {
            lassign [dict get $places [$neighbour getName]] x y
          } elseif {[$neighbour getPlacementStatus] ne "NONE" && ![dict exists $new [$neighbour getName]]} {
            lassign [eco_location $neighbour] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count} {
        dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $places [$inst getName]]} {
      error "eco: no place for [$inst getName], which connects to nothing placed"
    }
    eco_place_at $inst {*}[dict get $places [$inst getName]]
  }
}

# Legal places for the given cells, every other cell locked
proc eco_legalize {cells} {
  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The clock tree below a peer's net, copied below our net: each buffer or
# inverter gets a twin, and each sink that MAP names (peer sink to new
# sink) moves to the twin of its peer's driver. A buffer with its output
# open (a load that the tree builder added for balance) gets a twin too.
# Returns pairs of twin and peer.
proc eco_copy_clock_tree {peer_net our_net map prefix} {
  global eco_clock_count
  if {![info exists eco_clock_count]} {
    set eco_clock_count 0
  }
  set block [ord::get_db_block]
  set twins {}
  foreach iterm [$peer_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[cell_class $master] eq "buffer" || [string match INV* [$master getName]]} {
      set name ${prefix}_$eco_clock_count
      incr eco_clock_count
      set twin [odb::dbInst_create $block $master $name]
      [eco_iterm $twin A] connect $our_net
      lappend twins [list $twin $inst]
      set peer_output [[eco_iterm $inst Y] getNet]
      if {$peer_output ne "NULL"} {
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [eco_iterm $twin Y] connect $output
        lappend twins {*}[eco_copy_clock_tree $peer_output $output $map $prefix]
      }
    } elseif {[dict exists $map [$inst getName]]} {
      set sink [eco_iterm [eco_inst [dict get $map [$inst getName]]] [[$iterm getMTerm] getName]]
      $sink disconnect
      $sink connect $our_net
    }
  }
  return $twins
}

# Each clock buffer at the middle of what it drives, deepest first, and a
# balance load where its peer stands
proc eco_place_clock_tree {twins} {
  foreach pair [lreverse $twins] {
    lassign $pair inst peer
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set output [[eco_iterm $inst Y] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [eco_location [$iterm getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      eco_place_at $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    } elseif {$output eq "NULL"} {
      eco_place_at $inst {*}[eco_location $peer]
    } else {
      error "eco: clock buffer [$inst getName] drives nothing"
    }
  }
}

# Scan chains. The next element on a chain's net is the load that leads,
# through any buffers, to a flop's scan input, a block's scan input or a
# scan output driver; returns that load and the element.
proc eco_scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI" ||
        [$master isBlock] && [string match scan_in* $pin] ||
        [string match scan_out_driver_* [$inst getName]]} {
      return [list $iterm $iterm]
    }
    if {[cell_class $master] eq "buffer"} {
      set found [eco_scan_next [[eco_iterm $inst Y] getNet]]
      if {[llength $found]} {
        return [list $iterm [lindex $found 1]]
      }
    }
  }
  return {}
}

proc eco_chain_flops {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "eco: no scan_in\[$chain\]"
  }
  set flops {}
  set net [$port getNet]
  while {[llength [set next [eco_scan_next $net]]]} {
    set element [lindex $next 1]
    set inst [$element getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      return [list $flops $element]
    }
    lappend flops $inst
    set net [[eco_iterm $inst QN] getNet]
  }
  return [list $flops ""]
}

# New flops into chains FIRST to LAST, so that the chains' lengths still
# differ by at most one: each chain takes its share, and each flop goes in
# behind the nearest flop of a chain that still has room
proc eco_stitch {flops first last} {
  set lengths {}
  set total [llength $flops]
  set pairs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    set members [lindex [eco_chain_flops $chain] 0]
    lappend lengths [list $chain [llength $members]]
    incr total [llength $members]
    foreach flop $flops {
      lassign [eco_location $flop] fx fy
      set best ""
      foreach member $members {
        lassign [eco_location $member] mx my
        set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $member]
        }
      }
      lappend pairs [list {*}$best $chain $flop]
    }
  }

  # Shares: the longest chains end one flop longer than the rest
  set chains [llength $lengths]
  set longer [expr {$total % $chains}]
  set room {}
  foreach entry [lsort -integer -decreasing -index 1 $lengths] {
    lassign $entry chain length
    set target [expr {$total / $chains + ($longer > 0)}]
    incr longer -1
    if {$target < $length} {
      error "eco: chain $chain is already longer than its share"
    }
    dict set room $chain [expr {$target - $length}]
  }

  set placed {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance member chain flop
    if {$flop in $placed || [dict get $room $chain] == 0} {
      continue
    }
    dict incr room $chain -1
    lappend placed $flop

    # Behind the member, and behind any new flop already put there
    set previous $member
    while {1} {
      lassign [eco_scan_next [[eco_iterm $previous QN] getNet]] load element
      set inst [$element getInst]
      if {$inst in $placed && $inst ne $flop} {
        set previous $inst
      } else {
        break
      }
    }
    set net [[eco_iterm $previous QN] getNet]
    $load disconnect
    $load connect [[eco_iterm $flop QN] getNet]
    [eco_iterm $flop SI] connect $net
    puts [format "eco scan: %s into chain %d behind %s (%.1f um)" [$flop getName] $chain \
      [$previous getName] [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
  if {[llength $placed] != [llength $flops]} {
    error "eco: [expr {[llength $flops] - [llength $placed]}] new flops left out of the chains"
  }
}

# The chain report, in the format of the tree stage's
proc eco_chain_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file w]
  set chain 0
  while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    lassign [eco_chain_flops $chain] flops tail
    set leaves {}
    foreach inst $flops {
      dict set leaves [[[eco_iterm $inst CLK] getNet] getName] 1
    }
    puts $handle "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] flops [llength $flops] leaves [dict size $leaves]"
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      puts $handle [format "  %5d %10.3f %10.3f %-28s %s" $index [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [[[eco_iterm $inst CLK] getNet] getName] [$inst getName]]
      incr index
    }
    if {$tail ne "" && [[[$tail getInst] getMaster] isBlock]} {
      puts $handle "  then [[$tail getInst] getName] [[$tail getMTerm] getName]"
    }
    puts "eco scan: chain $chain has [llength $flops] flops"
    incr chain
  }
  close $handle
}

# Detailed routing. A pin without an access point stops the router
# (DRT-1231) on nets that the ECO did not touch. The wires of every net on
# the named pins' cells are destroyed and the router runs again, at most
# three times.
proc eco_detailed_route {log args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route_stock {*}$args} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt > 3} {
      error $message
    }
    set pins {}
    foreach line [split [exec grep -a DRT-1231 $log] \n] {
      if {[regexp {Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    set destroyed 0
    foreach pin [lsort -unique $pins] {
      regexp {^(.*)/[^/]+$} $pin -> name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "no instance $name for the DRT-1231 pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    puts "detailed route: DRT-1231 on [llength [lsort -unique $pins]] pins, wires of $destroyed nets destroyed, attempt [expr {$attempt + 1}]"
  }
}


# Wires of every signal net, with the global routes' guides kept, so that the
# detailed route is a whole one
proc eco_destroy_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "detailed route: wires of $destroyed nets destroyed, guides kept"
}

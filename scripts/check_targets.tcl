# Floorplan and scan targets of a placed level and its flow settings (make check)
source flow/common/open.tcl
source flow/common/checks.tcl

set database $build_dir/3_place.odb
if {![file readable $database]} {
  puts "FAIL database: $database not found"
  exit 1
}
puts "NOTE database: $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Pin edge of a port: north, south, west or east, and its centre in um
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge inside
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

if {$level eq "dm_tile"} {
  # Utilization: cells after scan replacement over the core area
  set scan_area [[odb::dbDoubleProperty_find $block scan_cell_area] getValue]
  set utilization [expr {$scan_area / [microns2 [$core area]]}]
  verdict utilization [expr {abs($utilization - 0.60) <= 0.015 && $core_utilization == 0.60}] \
    [format "%.1f%% of the core after scan replacement (setting %.2f, target 60%%)" \
    [expr {100 * $utilization}] $core_utilization]
  set placed [expr {[logic_area] / [microns2 [$core area]]}]
  verdict placed_utilization [expr {$placed <= 0.70}] \
    [format "%.1f%% after placement and repair (at most 70%%)" [expr {100 * $placed}]]

  # Outline ratio of the die that the 2 x 4 array of this outline makes
  set frame [dict create {*}$array_frame]
  set margin [dict get $frame margin]
  set array_width [expr {2 * $margin + 2 * [dict get $frame side_column] + 4 * $die_width \
    + 3 * [dict get $frame column_channel]}]
  set array_height [expr {2 * $margin + 2 * $die_height + [dict get $frame central_channel]}]
  set ratio [expr {$array_width / $array_height}]
  verdict outline_ratio [expr {abs($ratio - [dict get $frame aspect]) <= 0.02}] \
    [format "%.3f x %.3f um tile gives a %.1f x %.1f um die, %.3f:1 (target %.1f:1)" \
    $die_width $die_height $array_width $array_height $ratio [dict get $frame aspect]]
} else {
  set ratio [expr {$die_width / $die_height}]
  verdict outline_ratio [expr {abs($ratio - 1.6) <= 0.02}] \
    [format "%.1f x %.1f um die, %.3f:1 (target 1.6:1)" $die_width $die_height $ratio]
}

# Routing layers: M1 to M5 in the tile, M7 at the top
set top_routing [dict get {dm_tile M5 dm_top M7} $level]
verdict routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq $top_routing}] \
  "signal routing $min_routing_layer to $max_routing_layer (target M2 to $top_routing, M1 for cell pins)"

# The net that drives a scan enable pin, back through the buffer tree
proc scan_enable_source {net} {
  for {set hop 0} {$hop < 8} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_class [[$driver getInst] getMaster]] ne "buffer"} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set top_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set routing_level [[$box getTechLayer] getRoutingLevel]
      set top_layer [expr {max($top_layer, $routing_level)}]
    }
  }
}
# The top's grid ends in the M8 and M9 mesh under the bumps, which carries
# power only (Clocking and power of dm_top, Power grid)
set top_supply [dict get {dm_tile 5 dm_top 9} $level]
verdict power_layers [expr {$top_layer == $top_supply}] \
  "power grid up to M$top_layer (target M$top_supply)"

set misplaced {}
set signal_pins 0
if {$level eq "dm_tile"} {
  # Pins: all on the north edge on a vertical layer, clock in the middle,
  # inputs west, outputs east
  set vertical [[[ord::get_db_tech] findLayer $pin_layer] getDirection]
  verdict pin_layer_setting [expr {$pin_layer in {M3 M5} && $vertical eq "VERTICAL"}] \
    "pin layer $pin_layer ([string tolower $vertical]), target M5 or M3"
  set middle [expr {$die_width / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    if {![llength [$bterm getBPins]]} {
      lappend misplaced "$name unplaced"
      continue
    }
    lassign [pin_place $bterm] edge x y layer
    if {$edge ne "north"} {
      lappend misplaced "$name off the north edge"
    } elseif {$layer ne $pin_layer} {
      lappend misplaced "$name on $layer"
    } elseif {$name eq "core_clk"} {
      if {abs($x - $middle) > 0.5} {
        lappend misplaced "core_clk at x = $x, not the middle"
      }
    } elseif {[$bterm getIoType] eq "INPUT" && $x >= $middle} {
      lappend misplaced "$name (input) on the east half"
    } elseif {[$bterm getIoType] eq "OUTPUT" && $x <= $middle} {
      lappend misplaced "$name (output) on the west half"
    }
  }
} else {
  # Pins on the edges of the interface table. The south edge is free only
  # under the side columns: the clocks, resets and AHB-Lite under the west
  # one, scan under the east one.
  set column [expr {[dict get $array_frame margin] + [dict get $array_frame side_column]}]
  set places {
    {core_clk south west} {core_rst_n south west} {fab_* south west} {ahb_* south west}
    {in_* west any} {out_* east any} {scan_* south east}
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    if {![llength [$bterm getBPins]]} {
      lappend misplaced "$name unplaced"
      continue
    }
    lassign [pin_place $bterm] edge x y layer
    set expected ""
    foreach place $places {
      lassign $place pattern want side
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $want
        set column_side $side
      }
    }
    if {$edge ne $expected} {
      lappend misplaced "$name on the $edge edge, not $expected"
    } elseif {$column_side eq "west" && $x > $column} {
      lappend misplaced "$name not under the west column"
    } elseif {$column_side eq "east" && $x < $die_width - $column} {
      lappend misplaced "$name not under the east column"
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "$signal_pins signal pins on their edges"}]

# Macros: fixed, inside the core, on grid and apart
set macro_error ""
if {[catch check_macros macro_error]} {
  verdict macros 0 $macro_error
} else {
  verdict macros 1 "none misplaced"
}

if {$level eq "dm_top"} {
  set frame [dict create {*}$array_frame]
  set column [expr {[dict get $frame margin] + [dict get $frame side_column]}]
  set wrong {}
  set outside {}
  set lower {}
  set upper {}
  set bloated {}
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend bloated [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$master getName] eq "dm_tile"} {
      set want [expr {$centre_y < $die_height / 2 ? "R0" : "MX"}]
      if {$want eq "R0"} {
        lappend lower [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
      } else {
        lappend upper [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
      }
    } else {
      # SRAMs face the logic they serve, and stay in their side column
      set want [expr {$centre_x < $die_width / 2 ? "MY" : "R0"}]
      set west_edge [expr {[um [$box xMin]] - $macro_halo}]
      set east_edge [expr {[um [$box xMax]] + $macro_halo}]
      if {!($east_edge <= $column || $west_edge >= $die_width - $column)} {
        lappend outside [$inst getName]
      }
    }
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient], not $want"
    }
  }
  verdict macro_orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "tiles R0 below and MX above the channel, SRAMs MY west and R0 east"}]
  verdict macro_columns [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "outside their side column: [join $outside {, }]" : "every SRAM and its halo inside its side column"}]

  # Channels between the tile columns and between the rows
  set gaps {}
  foreach row [list $lower $upper] {
    set row [lsort -real -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      lappend gaps [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]
    }
  }
  set central [expr {[lindex $upper 0 2] - [lindex $lower 0 2]}]
  set column_channel [dict get $frame column_channel]
  set channels_ok [expr {abs($central - [dict get $frame central_channel]) < 0.01 && $central <= 12.0}]
  foreach gap $gaps {
    set channels_ok [expr {$channels_ok && abs($gap - $column_channel) < 0.01}]
  }
  verdict channels $channels_ok [format "central channel %.2f um (at most 12), column channels %s um" \
    $central [join [lmap gap $gaps {format %.2f $gap}] " "]]

  # Halos: no cell within the halo of a macro
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $bloated {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr intruders
      }
    }
  }
  verdict halos [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um macro halos"
}

# Vt: at most a quarter of the cells in SLVT
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_class $master] in {macro physical}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
verdict slvt_share [expr {$slvt <= 0.25 * $cells}] \
  [format "%d of %d cells, %.1f%% (at most 25%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Scan: every flop but the reset synchronizers on a chain that runs from its
# scan_in to its scan_out on one clock, and none ends on a first stage
set scan_enable [[$block findBTerm scan_en] getNet]
set on_chain {}
set chain_problems {}
set lengths {}
set plan_lengths {}

# The next flop whose scan input hangs on a net, directly or behind buffers,
# or the scan input of a hardened block
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set behind {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [regexp {^scan_in\[\d+\]$} $pin]} {
          return [list [$iterm getInst] $pin]
        }
        if {[$iterm isInputSignal] && [cell_class [[$iterm getInst] getMaster]] eq "buffer"} {
          lappend behind [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $behind
  }
  return ""
}

# Whether a net reaches the named port, directly or behind buffers
proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set behind {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_class [[$iterm getInst] getMaster]] eq "buffer"} {
          lappend behind [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $behind
  }
  return 0
}

foreach plan $scan_plan {
  lassign $plan clock first chains
  for {set chain $first} {$chain < $first + $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set segments 0
    set last ""
    while 1 {
      lassign [next_on_chain $net] next pin
      if {$next eq ""} {
        break
      }
      if {$pin ne "SI"} {
        # Through a hardened block's own chain
        set net [[$next findITerm [string map {scan_in scan_out} $pin]] getNet]
        incr segments
        continue
      }
      if {[dict exists $on_chain [$next getName]]} {
        lappend chain_problems "chain $chain loops at [$next getName]"
        break
      }
      dict set on_chain [$next getName] $chain
      if {[scan_enable_source [[$next findITerm SE] getNet]] ne $scan_enable} {
        lappend chain_problems "[$next getName] SE is not on scan_en"
      }
      set source [clock_source [[$next findITerm CLK] getNet]]
      if {$source ne $clock} {
        lappend chain_problems "chain $chain mixes $clock with $source at [$next getName]"
      }
      set last $next
      set net [[$next findITerm QN] getNet]
      incr length
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [first_stage $last]} {
      lappend chain_problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths "$length+$segments"
    dict lappend plan_lengths $clock $length
  }
}

set off_chain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    lappend chain_problems "[$inst getName] is a flop without scan"
  }
}
if {$off_chain} {
  lappend chain_problems "$off_chain scan flops on no chain"
}
set planned_chains [dict get {dm_tile 2 dm_top 9} $level]
if {[llength $lengths] != $planned_chains} {
  lappend chain_problems "[llength $lengths] chains, the plan has $planned_chains"
}
dict for {clock counts} $plan_lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend chain_problems "chain lengths $counts on $clock differ by more than one"
  }
}
verdict scan_chains [expr {![llength $chain_problems]}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] ", "] : "[llength $lengths] chains of $lengths flops (+ block segments)"}]

# Spare islands against the plan
source scripts/spare_rules.tcl

if {$failures} {
  puts "$failures target checks failed"
  exit 1
}
puts "all target checks passed"

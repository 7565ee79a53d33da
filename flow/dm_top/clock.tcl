# dm_top clock trees
source flow/dm_top/clock_pad.tcl
set clock_buffer BUFx12f_ASAP7_75t_L
set trunk_span 100.0

proc clock_buffer {name x y input} {
  global clock_buffer dbu
  return [add_buffer $name $clock_buffer [expr {$x * $dbu}] [expr {$y * $dbu}] $input]
}

# Tiles and SRAM clock pins off their nets. The stock builder would put the
# SRAMs on a macro tree of their own, clocked well apart from the flops.
foreach tile $tiles {
  [$tile findITerm core_clk] disconnect
}
set sram_pins {}
dict for {port net} $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins [list $iterm $port]
    }
  }
}
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}

# Spare clock gates off their nets too, since as the builder's sinks they
# bring leaves and wires of their own that cost power in the tree buffers.
set spare_gates {}
dict for {port net} $clock_nets {
  foreach iterm [$net getITerms] {
    if {[string match spare_*_icg [[$iterm getInst] getName]]} {
      lappend spare_gates [list $iterm $port]
    }
  }
}
foreach entry $spare_gates {
  [lindex $entry 0] disconnect
}

# Tile clock pins: the central channel runs between the lower row's pins
# and the upper row's
set pins {}
foreach tile $tiles {
  lappend pins [center [[$tile findITerm core_clk] getBBox]]
}
set columns [lsort -real -unique [lmap pin $pins {expr {double([lindex $pin 0]) / $dbu}}]]
set rows [lsort -real -unique [lmap pin $pins {expr {double([lindex $pin 1]) / $dbu}}]]
set channel_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
set middle_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]

# Trunk: up the west column, between the west SRAMs and the first tile
# column, then east along the channel to the middle of the array
set west_edge 0
foreach entry $sram_pins {
  set box [[[lindex $entry 0] getInst] getBBox]
  if {[ord::dbu_to_microns [$box xMax]] < $middle_x} {
    set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set first_tile [ord::dbu_to_microns [[[lindex $tiles 0] getBBox] xMin]]
set last_tile [ord::dbu_to_microns [[[lindex $tiles 3] getBBox] xMax]]
set trunk_x [expr {($west_edge + $first_tile) / 2}]
lassign [center [[$block findBTerm core_clk] getBBox]] pin_x pin_y
set pin_x [expr {double($pin_x) / $dbu}]
set pin_y [expr {double($pin_y) / $dbu}]

set net [clock_buffer clock_pin $pin_x [expr {$pin_y + 1.0}] $core_net]
set taps [list $net]
set rise [expr {$channel_y - $pin_y}]
set run_west [expr {abs($trunk_x - $pin_x)}]
set length [expr {$run_west + $rise + ($middle_x - $trunk_x)}]
set stages [expr {int(ceil($length / $trunk_span))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= $run_west} {
    set x [expr {$pin_x + $along}]
    set y $pin_y
  } elseif {$along <= $run_west + $rise} {
    set x $trunk_x
    set y [expr {$pin_y + $along - $run_west}]
  } else {
    set x [expr {$trunk_x + $along - $run_west - $rise}]
    set y $channel_y
  }
  set net [clock_buffer clock_trunk$stage $x $y $net]
  lappend taps $net
}

# H-tree: two branches, each to two columns, each column to one upper and
# one lower tile
set tile_nets {}
foreach side {west east} first {0 2} {
  set x [expr {([lindex $columns $first] + [lindex $columns [expr {$first + 1}]]) / 2}]
  set branch [clock_buffer clock_$side $x $channel_y $net]
  foreach column [lrange $columns $first [expr {$first + 1}]] index {0 1} {
    set column_net [clock_buffer clock_column[expr {$first + $index}] $column $channel_y $branch]
    lappend taps $column_net
    lappend tile_nets $column_net
    foreach tile $tiles pin $pins {
      if {abs(double([lindex $pin 0]) / $dbu - $column) < 0.01} {
        [$tile findITerm core_clk] connect $column_net
      }
    }
  }
}

# Regions of the top's own core_clk sinks: the west column, the stretch of
# channel around each tile column, and the east column. A clock gate counts
# where its flops are, since the builder moves it there.
proc sink_place {iterm} {
  global dbu
  set inst [$iterm getInst]
  if {[cell_class [$inst getMaster]] ne "icg"} {
    return [$inst getLocation]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$gated isInputSignal]} {
      lassign [[$gated getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set region_sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clock_pin"} {
    continue
  }
  lassign [sink_place $iterm] x y
  set x [expr {double($x) / $dbu}]
  if {$x < $first_tile} {
    set region west
  } elseif {$x > $last_tile} {
    set region east
  } else {
    set region channel0
    foreach column $columns index {0 1 2 3} {
      if {abs($x - $column) < abs($x - [lindex $columns [string index $region end]])} {
        set region channel$index
      }
    }
  }
  dict lappend region_sinks $region $iterm
}

# Each region's root stands at the middle of its sinks, fed from the
# nearest trunk or column buffer
set tree_nets {}
set early_feeds {}
dict for {region sinks} $region_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [sink_place $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set best ""
  foreach tap $taps {
    lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  # The wire to the region's root hangs on a buffer of its own beside the
  # tap, since a long wire on a column buffer makes that column's tiles late.
  lassign [[[$best getFirstOutput] getInst] getLocation] tap_x tap_y
  set feed [add_buffer clock_feed_$region $clock_buffer $tap_x [expr {$tap_y + 0.27 * $dbu}] $best]
  set root [add_buffer clock_region_$region $clock_buffer $x $y $feed]
  foreach iterm $sinks {
    if {[[$iterm getInst] getName] in $early_gates} {
      $iterm connect $feed
      lappend early_feeds $feed
    } else {
      $iterm connect $root
    }
  }
  lappend tree_nets $root
  puts "region $region: [llength $sinks] sinks, root at\
    ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]])\
    from [$best getName]"
}

# The register trees: each region, fab_clk from its pin, and every net
# behind a clock gate, which the builder treats only if listed. A spare gate
# drives its two flops itself, and the padding delays them behind the gate.
proc gated_nets {nets} {
  set gated {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [cell_class [$inst getMaster]] eq "icg"
          && ![string match spare_* [$inst getName]]} {
        lappend gated [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $gated
}
lappend tree_nets [dict get $clock_nets fab_clk]
lappend tree_nets {*}[gated_nets [concat $tree_nets $early_feeds]]

# Leaf clusters at most 15 um across, since wider ones break the 60 ps clock
# slew limit at their far pins once routed.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf $tree_root_buffer -tree_buf $tree_buffer -sink_clustering_buffer $tree_leaf_buffer \
  -buf_list $tree_buffers -repair_clock_nets \
  -sink_clustering_enable -sink_clustering_size 15 -sink_clustering_max_diameter 15 \
  {*}[expr {$tree_dummy_loads ? {} : {-dont_use_dummy_load}}]

# fab_clk's tree takes BUFx12f. Built from BUFx6f, its flops come early
# against the mean that the AHB master is clocked to, while every branch lies
# within one padding stage of the target, so the padding cannot take that up.
# A second builder run for fab_clk alone stops with CTS-0065.
proc upsize_tree {net master} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [cell_class [$inst getMaster]] {
      buffer {
        if {[[$inst findITerm Y] getNet] eq "NULL"} {
          continue
        }
        if {[[$inst getMaster] getName] ne $master} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          incr count
        }
        incr count [upsize_tree [[$inst findITerm Y] getNet] $master]
      }
      icg {
        incr count [upsize_tree [[$inst findITerm GCLK] getNet] $master]
      }
    }
  }
  return $count
}
puts "fab_clk tree: [upsize_tree [dict get $clock_nets fab_clk] $clock_buffer] buffers to $clock_buffer"

# Leaf clusters again. The builder fills its clusters to 15 sinks but does
# not hold their diameter, though it reports it met (CTS-0204). The loads of
# all leaves under one parent net are pooled and halved along the longer
# side until each group has at most 15 loads within 15 um (width plus
# height). Each group gets a leaf buffer at its middle, the builder's own
# first and then new ones of the same cell on the same parent.
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [center [[$iterm getInst] getBBox]] x y
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

proc tree_cell {iterm} {
  set inst [$iterm getInst]
  if {[cell_class [$inst getMaster]] ne "buffer"} {
    return 0
  }
  return [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
}

proc leaf_groups {loads max_size max_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $max_size && [ord::dbu_to_microns [expr {$width + $height}]] <= $max_span} {
    return [list $loads]
  }
  set parts [expr {max(2, ($count + $max_size - 1) / $max_size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_size $max_span] \
    [leaf_groups [lrange $sorted $cut end] $max_size $max_span]]
}

proc recluster_leaves {max_size max_span} {
  global block
  set parents [dict create]
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_class [[$driver getInst] getMaster]] ne "buffer"} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_cell $iterm]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      dict lappend parents [[[$driver getInst] findITerm A] getNet] [$driver getInst]
    }
  }
  set added 0
  set before 0
  set after 0
  dict for {parent buffers} $parents {
    set loads {}
    foreach buffer $buffers {
      lappend loads {*}[leaf_loads [[$buffer findITerm Y] getNet]]
    }
    set groups [leaf_groups $loads $max_size $max_span]
    incr before [llength $buffers]
    incr after [llength $groups]
    set master [[lindex $buffers 0] getMaster]
    foreach load $loads {
      [lindex $load 0] disconnect
    }
    foreach group $groups index [lsearch -all $groups *] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index < [llength $buffers]} {
        set buffer [lindex $buffers $index]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        set net [[$buffer findITerm Y] getNet]
      } else {
        set net [add_buffer clock_leaf[incr added] [$master getName] \
          [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}] $parent]
      }
      foreach load $group {
        [lindex $load 0] connect $net
      }
    }
    # Buffers left without a group
    foreach buffer [lrange $buffers [llength $groups] end] {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  puts "leaf clusters: [dict size $parents] parents, $before leaves before, $after after,\
    $added buffers added"
}
recluster_leaves 15 15.0
detailed_placement

# Nets of a tree, followed through buffers but not through clock gates
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [cell_class [$inst getMaster]] eq "buffer"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

# SRAM clock pins onto the nearest net of their clock's register tree,
# through a buffer of their own where that lies over 20 um away. The padding
# below delays a pin whose net lies higher up the tree.
foreach entry $sram_pins {
  lassign $entry iterm port
  lassign [center [$iterm getBBox]] x y
  set best ""
  foreach net [tree_nets [dict get $clock_nets $port]] {
    if {$net in $tile_nets} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best_distance > 20 * $dbu} {
    set best [add_buffer clock_[[$iterm getInst] getName] $clock_buffer $x $y $best]
  }
  $iterm connect $best

  # An SRAM's clock pin (25 fF) is as much as a leaf of 15 flops, so its
  # driver takes the largest buffer
  set driver [[$best getFirstOutput] getInst]
  if {[cell_class [$driver getMaster]] eq "buffer" && [[$driver getMaster] getName] ne $clock_buffer} {
    $driver swapMaster [[ord::get_db] findMaster $clock_buffer]
  }
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um from the tree"
}

# Spare gates onto the nearest net of their clock's register tree, below the
# regions' roots, so that they hang on the trees of their regions. The
# padding then delays their flops behind the gate.
foreach entry $spare_gates {
  lassign $entry iterm port
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach net [tree_nets [dict get $clock_nets $port]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net in $tile_nets || $net in $taps
        || [regexp {^clock_(feed|region)_} [[$driver getInst] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] on [$best getName],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um from the tree"
}

# Padding on global routes, since placement parasitics put the branches
# tens of ps off their routed arrivals. Three rounds take up what the new
# loads shift, each measuring a delay buffer's delay in its own chains for
# the next.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
proc route_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

route_estimate
set step $pad_step
set fab_step $pad_fab_step
set round_fab_target $pad_fab_target
set round_tile_stages $pad_tile_stages
foreach round $pad_rounds target $pad_targets {
  set round_target $target
  pad_clocks "padding round $round" $step [expr {$round == 1}] $fab_step
  detailed_placement
  route_estimate
  chain_step tile
  set measured [chain_step core]
  if {$measured ne ""} {
    set step $measured
  }
  set measured [chain_step fab]
  if {$measured ne ""} {
    set fab_step $measured
  }
}
report_clock_sinks "after padding" [sink_arrivals]
puts "delay buffers: $delay_count"

# Global routes dropped after the estimate. Guides left on nets that the
# scan reorder leaves with a single pin get buffered as long wires that drive
# nothing (DRT-0222 in detailed routing).
foreach net [$block getNets] {
  $net clearGuides
}
estimate_parasitics -placement

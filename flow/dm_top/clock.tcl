# dm_top clock trees: trunk and H-tree, regional register trees, padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_span 100.0

set tiles {}
foreach name [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dm_tile" *] {get_full_name $cell}]] {
  lappend tiles [$block findInst $name]
}
set clock_nets [dict create]
foreach port {core_clk fab_clk} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}
set core_net [dict get $clock_nets core_clk]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at (x, y) in dbu, driven by a net, driving a new net
proc add_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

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
  set root [add_buffer clock_region_$region $clock_buffer $x $y $best]
  foreach iterm $sinks {
    $iterm connect $root
  }
  lappend tree_nets $root
  puts "region $region: [llength $sinks] sinks, root at\
    ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]])\
    from [$best getName]"
}

# The register trees: each region, fab_clk from its pin, and every net
# behind a clock gate, which the builder treats only if listed
lappend tree_nets [dict get $clock_nets fab_clk]
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [cell_class [$inst getMaster]] eq "icg"} {
      lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -root_buf $clock_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets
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
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um from the tree"
}

estimate_parasitics -placement

# Late clock arrival (ps) at every sink of the register trees: flop clock
# pins and the SRAMs' clock pins, by instance and pin name
proc sink_arrivals {} {
  set arrivals [dict create]
  set pins [all_registers -clock_pins -edge_triggered]
  foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] ne "dm_tile"} {
      dict set arrivals [$inst getName]/[get_property $pin lib_pin_name] \
        [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc sink_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The clock input of a tree cell, and its output net
proc tree_input {inst} {
  return [$inst findITerm [expr {[cell_class [$inst getMaster]] eq "icg" ? "CLK" : "A"}]]
}

proc tree_output {inst} {
  return [[$inst findITerm [expr {[cell_class [$inst getMaster]] eq "icg" ? "GCLK" : "Y"}]] getNet]
}

# A net's loads: the tree cells that it drives, and its sinks
proc tree_loads {net} {
  set cells {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_class [$inst getMaster]] in {buffer icg}} {
      if {[tree_output $inst] ne "NULL"} {
        lappend cells $inst
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $cells $sinks]
}

# Latest sink arrival below a net, and every arrival below it
proc latest_below {net arrivals} {
  set values [arrivals_below $net $arrivals]
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc arrivals_below {net arrivals} {
  lassign [tree_loads $net] cells sinks
  set values {}
  foreach sink $sinks {
    if {[dict exists $arrivals [sink_name $sink]]} {
      lappend values [dict get $arrivals [sink_name $sink]]
    }
  }
  foreach inst $cells {
    lappend values {*}[arrivals_below [tree_output $inst] $arrivals]
  }
  return $values
}

# A chain of delay buffers ahead of some loads of a net, beside the first.
# Returns the chain's input.
set delay_count 0
proc delay_chain {net loads count} {
  global block delay_buffer delay_count
  lassign [center [[lindex $loads 0] getBBox]] x y
  foreach load $loads {
    $load disconnect
  }
  set first clock_delay[expr {$delay_count + 1}]
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer clock_delay[incr delay_count] $delay_buffer $x $y $net]
  }
  foreach load $loads {
    $load connect $net
  }
  lappend ::chains [list $first [[$net getFirstOutput] getInst] $count]
  return [[$block findInst $first] findITerm A]
}

# Mean delay of one buffer in the chains added since the last call
set chains {}
proc chain_step {} {
  global chains
  set sum 0.0
  set count 0
  foreach chain $chains {
    lassign $chain first last length
    set input [get_property [get_pins $first/A] arrival_max_rise]
    set output [get_property [get_pins [$last getName]/Y] arrival_max_rise]
    set sum [expr {$sum + $output - $input}]
    incr count $length
  }
  set chains {}
  return [expr {$count ? $sum / $count : ""}]
}

# Delay buffers for a delay, rounded down
proc stages {delay step} {
  return [expr {int(floor($delay / $step))}]
}

# Pads every branch below a net until its latest sink reaches the target.
# Sinks on a net that also drives tree cells are padded as one group. The
# trunk and the H-tree are passed through but never padded, since the tiles
# hang on them.
proc pad_tree {net target arrivals step} {
  global trunk
  lassign [tree_loads $net] cells sinks
  foreach inst $cells {
    set output [tree_output $inst]
    if {$inst in $trunk} {
      pad_tree $output $target $arrivals $step
      continue
    }
    set latest [latest_below $output $arrivals]
    if {$latest eq ""} {
      continue
    }
    set count [stages [expr {$target - $latest}] $step]
    if {$count > 0} {
      delay_chain $net [list [tree_input $inst]] $count
    }
    pad_tree $output [expr {$target - max($count, 0) * $step}] $arrivals $step
  }
  set values {}
  foreach sink $sinks {
    if {[dict exists $arrivals [sink_name $sink]]} {
      lappend values [dict get $arrivals [sink_name $sink]]
    }
  }
  if {[llength $cells] && [llength $values]} {
    set count [stages [expr {$target - [tcl::mathfunc::max {*}$values]}] $step]
    if {$count > 0} {
      delay_chain $net $sinks $count
    }
  }
}

# The tile's flops see their clock a tree after the pin: we take the middle
# of the Liberty's shortest and longest clock tree paths
proc clock_tree_path {liberty kind} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set pin [string first {pin("core_clk")} $text]
  set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $pin]
  regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> value
  return $value
}
set liberty [lindex $block_libs 0]
set tile_insertion [expr {([clock_tree_path $liberty min] + [clock_tree_path $liberty max]) / 2}]
set tile_pins [lmap tile $tiles {get_pins [$tile getName]/core_clk}]

proc tile_arrival {} {
  global tile_pins tile_insertion
  set sum 0.0
  foreach pin $tile_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $tile_pins] + $tile_insertion}]
}

set trunk {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(pin|trunk\d+|west|east|column\d)$} [$inst getName]]} {
    lappend trunk $inst
  }
}

# Padding. The target is the latest register sink or the mean arrival at the
# tiles' flops, whichever is later, and the tiles are delayed at their column
# buffers when the registers are later. Every round rounds down, so that no
# branch overshoots the target, and measures a delay buffer's own delay
# (about 26 ps at SS) in the chains it added for the next round.
set step 26.0
foreach round {1 2 3} {
  set arrivals [sink_arrivals]
  set target [expr {max([latest_below $core_net $arrivals], [tile_arrival])}]
  foreach port {core_clk fab_clk} {
    set values [arrivals_below [dict get $clock_nets $port] $arrivals]
    puts [format "%s before padding round %d: %d sinks, %.1f to %.1f ps" $port $round \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts [format "tiles' flops: %.1f ps (pin + %.1f), delay buffer %.1f ps" [tile_arrival] \
    $tile_insertion $step]

  set count [stages [expr {$target - [tile_arrival]}] $step]
  if {$count > 0} {
    set pairs [dict create]
    foreach tile $tiles {
      set iterm [$tile findITerm core_clk]
      dict lappend pairs [$iterm getNet] $iterm
    }
    dict for {net loads} $pairs {
      delay_chain $net $loads $count
    }
  }
  pad_tree $core_net $target $arrivals $step
  set fab_net [dict get $clock_nets fab_clk]
  pad_tree $fab_net [latest_below $fab_net $arrivals] $arrivals $step
  detailed_placement
  estimate_parasitics -placement
  set measured [chain_step]
  if {$measured ne ""} {
    set step $measured
  }
}

set arrivals [sink_arrivals]
foreach port {core_clk fab_clk} {
  set values [arrivals_below [dict get $clock_nets $port] $arrivals]
  puts [format "%s after padding: %d sinks, %.1f to %.1f ps" $port [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "tiles' flops: %.1f ps (pin + %.1f)" [tile_arrival] $tile_insertion]
puts "delay buffers: $delay_count"

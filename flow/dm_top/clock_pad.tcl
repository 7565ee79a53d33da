# dm_top clock padding, shared by the tree stage and the ECO stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_buffer $pad_cell
set leaf_buffer BUFx12f_ASAP7_75t_L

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

# A spare gate's flops are not counted for the branch that the gate hangs
# on, since they come a clock gate's delay later and would leave the leaf's
# own flops a stage short. They are padded behind their gate instead, and a
# call on the gate's own output takes them as sinks.
proc arrivals_below {net arrivals} {
  lassign [tree_loads $net] cells sinks
  set values {}
  foreach sink $sinks {
    if {[dict exists $arrivals [sink_name $sink]]} {
      lappend values [dict get $arrivals [sink_name $sink]]
    }
  }
  foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lappend values {*}[arrivals_below [tree_output $inst] $arrivals]
  }
  return $values
}

# A chain of delay buffers ahead of some loads of a net. A chain ahead of
# one tree cell stands beside it. A chain ahead of a group of sinks stands at
# their middle and ends in a buffer for the group, a BUFx12f where an SRAM
# is among them, since a BUFx4 cannot hold the clock slew limit on a leaf
# with an SRAM once routed. Returns the chain's input.
set delay_count 0
set delay_prefix clock_delay

# Fixed targets (ps) and tile stages of a padding round; empty, the round
# pads up to the tiles' latest flops and to fab_clk's latest sink
set round_target ""
set round_fab_target ""
set round_tile_stages ""
set pad_dry 0
set pad_needed 0
proc delay_chain {net loads count} {
  global block delay_buffer leaf_buffer delay_count delay_prefix pad_dry pad_needed
  if {$pad_dry} {
    incr pad_needed $count
    return ""
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [center [$load getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  foreach load $loads {
    $load disconnect
  }
  set first $delay_prefix[expr {$delay_count + 1}]
  for {set index 0} {$index < $count} {incr index} {
    set master $delay_buffer
    if {$index == $count - 1 && [llength $loads] > 1} {
      set master $::pad_end_cell
      foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]} {
          set master $leaf_buffer
        }
      }
    }
    set net [add_buffer $delay_prefix[incr delay_count] $master $x $y $net]
  }
  foreach load $loads {
    $load connect $net
  }
  lappend ::chains [list $first [[$net getFirstOutput] getInst] $count $::chain_kind]
  return [[$block findInst $first] findITerm A]
}

# Mean delay of one buffer in the chains of one kind (tile, core or fab)
# added since the last call for that kind
set chains {}
set chain_kind core
proc chain_step {kind} {
  global chains
  set sum 0.0
  set count 0
  set left {}
  foreach chain $chains {
    lassign $chain first last length chain_kind
    if {$chain_kind ne $kind} {
      lappend left $chain
      continue
    }
    set input [get_property [get_pins $first/A] arrival_max_rise]
    set output [get_property [get_pins [$last getName]/Y] arrival_max_rise]
    set sum [expr {$sum + $output - $input}]
    incr count $length
  }
  set chains $left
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
    if {$count > 0 && [string match spare_* [$inst getName]]} {
      # Behind a spare gate, where the chain stands still while the gate
      # is shut. Ahead of it, the chain would toggle in every cycle.
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      delay_chain $output $loads $count
    } elseif {$count > 0} {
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

  # A spare gate on a leaf does not make the leaf's flops a group of their
  # own, which would cost them extra delay buffers
  set function_cells {}
  foreach inst $cells {
    if {![string match spare_* [$inst getName]]} {
      lappend function_cells $inst
    }
  }
  if {[llength $function_cells] && [llength $values]} {
    set count [stages [expr {$target - [tcl::mathfunc::max {*}$values]}] $step]
    if {$count > 0} {
      delay_chain $net $sinks $count
    }
  }
}

# The Liberty view's longest clock tree path gives a tile's latest flop at
# an ideal clock edge. The column buffers' slower edge makes the tile's tree
# later, by 22.4 ps at SS in flat timing, which is added here.
set tile_pin_slew_delay 22.4
proc clock_tree_path {liberty kind} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set pin [string first {pin("core_clk")} $text]
  set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $pin]
  if {$pin < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> value]} {
    error "no ${kind}_clock_tree_path on core_clk in $liberty"
  }
  return $value
}
set tile_liberty [lindex $block_libs 0]
set tile_late [expr {[clock_tree_path $tile_liberty max] + $tile_pin_slew_delay}]
set tile_pins [lmap tile $tiles {get_pins [$tile getName]/core_clk}]

proc tile_pin_arrivals {} {
  global tile_pins
  return [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
}

# Mean arrival at the tiles' latest flops
proc tile_arrival {} {
  global tile_late
  set values [tile_pin_arrivals]
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] + $tile_late}]
}

# One padding pass at the arrivals of the loaded parasitics. The tiles'
# latest flops are the target, so that the top's flops end up inside the
# tiles' range. Where the latest top branch (the reorder's event register)
# is later, only the first pass delays the tiles at their column buffers up
# to it, since chasing it every round takes the latest flops to the limit
# of 595 ps. Every count is rounded down, so that no branch overshoots.
proc pad_clocks {label step pad_tiles {fab_step ""}} {
  global block core_net clock_nets delay_count trunk tiles delay_buffer chain_kind
  if {$fab_step eq ""} {
    set fab_step $step
  }
  set trunk {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(pin|trunk\d+|west|east|column\d)$} [$inst getName]]} {
      lappend trunk $inst
    }
  }
  set arrivals [sink_arrivals]
  report_clock_sinks "$label, before" $arrivals
  set before $delay_count
  set tile_latest [tile_arrival]
  set count [stages [expr {[latest_below $core_net $arrivals] - $tile_latest}] $step]
  if {$pad_tiles && $::round_tile_stages ne ""} {
    set count $::round_tile_stages
  }
  if {$pad_tiles && $count > 0} {
    set delay_buffer $::pad_tile_cell
    set chain_kind tile
    set pairs [dict create]
    foreach tile $tiles {
      set iterm [$tile findITerm core_clk]
      dict lappend pairs [$iterm getNet] $iterm
    }
    dict for {net loads} $pairs {
      delay_chain $net $loads $count
    }
  }
  set target [expr {$tile_latest + ($pad_tiles ? max($count, 0) * $step : 0)}]
  if {$::round_target ne ""} {
    set target $::round_target
  }
  set delay_buffer $::pad_cell
  set chain_kind core
  pad_tree $core_net $target $arrivals $step
  set fab_net [dict get $clock_nets fab_clk]
  set fab_target [latest_below $fab_net $arrivals]
  if {$::round_fab_target ne ""} {
    set fab_target $::round_fab_target
  }
  set delay_buffer $::pad_fab_cell
  set chain_kind fab
  set fab_before $delay_count
  pad_tree $fab_net $fab_target $arrivals $fab_step
  puts [format "%s: target %.1f ps, delay buffer %.1f ps (%s), %d buffers added;\
    fab_clk target %.1f ps, delay buffer %.1f ps (%s), %d buffers added" \
    $label $target $step $::pad_cell [expr {$fab_before - $before}] \
    $fab_target $fab_step $::pad_fab_cell [expr {$delay_count - $fab_before}]]
  return [expr {$delay_count - $before}]
}

proc report_clock_sinks {label arrivals} {
  global clock_nets tile_late
  foreach port {core_clk fab_clk} {
    set values [arrivals_below [dict get $clock_nets $port] $arrivals]
    puts [format "%s: %s %d sinks, %.1f to %.1f ps" $label $port [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set pins [tile_pin_arrivals]
  puts [format "%s: tile pins %.1f to %.1f ps, tiles' latest flops %.1f ps (pin + %.1f)" $label \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [tile_arrival] $tile_late]
}

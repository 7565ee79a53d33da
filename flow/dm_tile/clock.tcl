# dm_tile clock tree
#
# The spare clock gates are taken off the net while the tree is built, since
# the builder would balance each with a delay buffer ahead of the gate that
# toggles in every cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set spare_gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_*_icg [[$iterm getInst] getName]]} {
    lappend spare_gates [$iterm getInst]
  }
}
foreach gate $spare_gates {
  [$gate findITerm CLK] disconnect
}

clock_tree_synthesis -root_buf $tree_root_buffer -tree_buf $tree_buffer \
  -sink_clustering_buffer $tree_leaf_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets

# Nets of the ungated tree that feed the function clock gates
set gate_nets {}
foreach inst [$block getInsts] {
  if {[cell_class [$inst getMaster]] eq "icg" && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ni $gate_nets} {
      lappend gate_nets $net
    }
  }
}

# Each spare gate onto the nearest of those nets, by its driver's place
proc nearest_net {inst nets} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
foreach gate $spare_gates {
  [$gate findITerm CLK] connect [nearest_net $gate $gate_nets]
}

# Behind each spare gate, buffers up to the earliest function flop, so that
# the spare flops widen neither the skew nor the hold repair on the chain
# into them. The buffers stand still while the gate is shut.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set function_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![string match spare_* [get_full_name [$pin instance]]]} {
    lappend function_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [tcl::mathfunc::min {*}$function_arrivals]
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set added 0
foreach gate $spare_gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops $iterm
    }
  }
  set arrival [get_property [get_pins [[[lindex $flops 0] getInst] getName]/CLK] arrival_max_rise]
  set count [expr {max(0, round(($target - $arrival) / $spare_buffer_step))}]
  lassign [$gate getLocation] x y
  set net $gated
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master clock_${name}_$index]
    set output [odb::dbNet_create $block clock_${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + 2 * [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr added
  }
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $net
  }
}
puts [format "spare gates: %d on the tree, %d buffers behind them, earliest function flop %.1f ps" \
  [llength $spare_gates] $added $target]
detailed_placement

# dm_top clock mean trim
#
# The port budgets count from the mean clock arrival at the top's registers,
# and the routed arrivals move too far from the global routes' for the goals'
# windows, so the mean is set on the final wires. Above mean_trim_start at SS,
# clock buffers of the top's own branches go from LVT to SLVT, which keeps
# the footprint and the wires. The latest branches go first so that the
# spread narrows. A swap stays only while both corners' slacks and the FF
# mean stay above their floors. The trunk, the H-tree, the tiles' buffers and
# the spare gates' branches are left alone.

# A tile's clock pin somewhere below a net
proc tree_has_tile {net} {
  lassign [tree_loads $net] cells sinks
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] getName] eq "dm_tile"} {
      return 1
    }
  }
  foreach inst $cells {
    if {[tree_has_tile [tree_output $inst]]} {
      return 1
    }
  }
  return 0
}

# Buffers of the top's own branches below a net, each with the mean arrival
# (ps) and the number of the sinks below it
proc mean_trim_candidates {net arrivals} {
  set found {}
  lassign [tree_loads $net] cells sinks
  foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set output [tree_output $inst]
    if {[cell_class [$inst getMaster]] eq "buffer"
        && ![regexp {^clock_(pin|trunk\d+|west|east|column\d)$} [$inst getName]]
        && ![tree_has_tile $output]} {
      set values [arrivals_below $output $arrivals]
      if {[llength $values]} {
        lappend found [list $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
          [llength $values]]
      }
    }
    lappend found {*}[mean_trim_candidates $output $arrivals]
  }
  return $found
}

proc eco_final {report} {
  global core_net mean_trim_start mean_trim_aim mean_trim_ff_floor \
    mean_trim_setup_floor mean_trim_hold_floor
  set ss [mean_clock_arrival core_clk SS]
  set ff [mean_clock_arrival core_clk FF]
  puts $report [format "clock mean trim: core_clk mean %.2f ps (SS), %.2f ps (FF) before" $ss $ff]
  if {$ss <= $mean_trim_start} {
    puts $report [format "clock mean trim: the SS mean is within %.1f ps, nothing changed" $mean_trim_start]
    return 0
  }
  set setup_floor [expr {min([sta::worst_slack_cmd max], $mean_trim_setup_floor * 1e-12)}]
  set hold_floor [expr {min([sta::worst_slack_cmd min], $mean_trim_hold_floor * 1e-12)}]
  set candidates [lsort -real -decreasing -index 1 [mean_trim_candidates $core_net [sink_arrivals]]]
  set swapped 0
  set refused 0
  foreach candidate $candidates {
    lassign $candidate inst mean count
    set from [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $from {_ASAP7_75t_SL} to] || [[ord::get_db] findMaster $to] eq "NULL"} {
      continue
    }
    replace_cell [$inst getName] $to
    set new_ff [mean_clock_arrival core_clk FF]
    if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor
        || $new_ff < $mean_trim_ff_floor} {
      replace_cell [$inst getName] $from
      incr refused
      continue
    }
    incr swapped
    set ss [mean_clock_arrival core_clk SS]
    set ff $new_ff
    puts $report [format "clock mean trim: %s %s to %s (%d sinks at %.1f ps), means %.2f / %.2f ps" \
      [$inst getName] $from $to $count $mean $ss $ff]
    if {$ss <= $mean_trim_aim} {
      break
    }
  }
  puts $report [format "clock mean trim: %d buffers to SLVT, %d refused by the floors; core_clk mean %.2f ps (SS), %.2f ps (FF);\
    setup %.1f ps, hold %.1f ps" $swapped $refused $ss $ff \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $swapped
}

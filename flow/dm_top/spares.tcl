# dm_top spare sites
#
# Islands are chosen greedily over 4 um bins of the top's own cells, as
# global placement put them, until every bin lies within reach of one. No
# island goes in a macro halo (those rows are cut), in a column channel or
# among the skid buffer's cells.
set spare_bin [expr {round(4.0 * $spare_dbu)}]
set spare_reach_target [expr {round(23.0 * $spare_dbu)}]
set spare_reach_guard [expr {round(24.5 * $spare_dbu)}]

# Column channels between the tiles' edges, and the skid buffer with a margin
set tile_boxes {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] eq "dm_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $tile_boxes {
  lassign $box x0 y0 x1 y1
  foreach other $tile_boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 == $y0 && $ox0 > $x1 && $ox0 - $x1 < 10 * $spare_dbu} {
      lappend spare_keepouts [list $x1 $y0 $ox0 $y1]
    }
  }
}

set column_channels $spare_keepouts

set margin [expr {round(2.0 * $spare_dbu)}]
set skid {}
foreach inst [$spare_block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend spare_keepouts [list [expr {[$box xMin] - round($macro_halo * $spare_dbu)}] \
      [expr {[$box yMin] - round($macro_halo * $spare_dbu)}] \
      [expr {[$box xMax] + round($macro_halo * $spare_dbu)}] \
      [expr {[$box yMax] + round($macro_halo * $spare_dbu)}]]
  }
  if {[string match u_reorder.u_skid.* [$inst getName]]} {
    lappend skid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blocked $spare_keepouts
if {![llength $skid]} {
  error "spares: no cells of u_reorder.u_skid found"
}
lappend spare_keepouts [list \
  [expr {[tcl::mathfunc::min {*}[lmap box $skid {lindex $box 0}]] - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $skid {lindex $box 1}]] - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $skid {lindex $box 2}]] + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $skid {lindex $box 3}]] + $margin}]]

# The top's own cells in bins, and each signal port, where a port buffer
# will stand. A cell that global placement left over a macro counts at the
# macro's nearest edge, where legalization will put it, and one in a column
# channel is left out, since no island may stand there.
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc outside_blocks {x y boxes} {
  set box [inside_any $x $y $boxes]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set edges [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x $y1]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  if {[inside_any $x $y $boxes] ne ""} {
    return {"" ""}
  }
  return [list $x $y]
}
set bins [dict create]
set fab_sum_x 0
set fab_sum_y 0
set fab_count 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [cell_class $master] eq "physical" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[cell_class $master] eq "flop" && [clock_source [[$inst findITerm CLK] getNet]] eq "fab_clk"} {
    incr fab_sum_x $x
    incr fab_sum_y $y
    incr fab_count
  }
  lassign [outside_blocks $x $y $blocked] x y
  if {$x ne ""} {
    dict incr bins "[expr {$x / $spare_bin}] [expr {$y / $spare_bin}]"
  }
}
foreach bterm [$spare_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr bins "[expr {$x / $spare_bin}] [expr {$y / $spare_bin}]"
}
set centres [lmap key [dict keys $bins] {
  lassign $key i j
  list [expr {$i * $spare_bin + $spare_bin / 2}] [expr {$j * $spare_bin + $spare_bin / 2}]
}]

# Bins whose centre lies within the reach of an island at a site, measured
# to the island's outline
proc bins_within {site centres reach} {
  lassign $site x0 y0
  set x1 [expr {$x0 + $::spare_width}]
  set y1 [expr {$y0 + 2 * $::spare_row_height}]
  set near {}
  foreach centre $centres index [lsearch -all $centres *] {
    lassign $centre x y
    set distance [expr {($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)) \
      + ($y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0))}]
    if {$distance <= $reach} {
      lappend near $index
    }
  }
  return $near
}

# Cover: the seed on fab_clk first, then sites until every bin is reached
set uncovered [dict create]
foreach index [lsearch -all $centres *] {
  dict set uncovered $index 1
}
set sites {}
set fab_site [spare_site [expr {$fab_sum_x / $fab_count}] [expr {$fab_sum_y / $fab_count}] 10.0]
if {$fab_site eq ""} {
  error "spares: no free site near the AHB-Lite slave's registers"
}
set chosen [list [list {*}$fab_site fab_clk]]
dict lappend spare_taken [lindex $fab_site 1] [list [lindex $fab_site 0] [expr {[lindex $fab_site 0] + $spare_width}]]
dict lappend spare_taken [expr {[lindex $fab_site 1] + $spare_row_height}] \
  [list [lindex $fab_site 0] [expr {[lindex $fab_site 0] + $spare_width}]]
foreach index [bins_within $fab_site $centres $spare_reach_target] {
  dict unset uncovered $index
}

# Candidate sites: the legal site nearest each bin's centre
set candidates [dict create]
foreach centre $centres {
  set site [spare_site {*}$centre 10.0]
  if {$site ne ""} {
    dict set candidates $site [bins_within $site $centres $spare_reach_target]
  }
}
# The bin that the fewest sites reach goes first, and of the sites that
# reach it the one that reaches the most uncovered bins. Along the channel
# this works in from its ends, as a sweep would.
set reached_by [dict create]
dict for {site near} $candidates {
  foreach index $near {
    dict lappend reached_by $index $site
  }
}
while {[dict size $uncovered]} {
  set hardest ""
  foreach index [dict keys $uncovered] {
    set sites {}
    if {[dict exists $reached_by $index]} {
      foreach site [dict get $reached_by $index] {
        if {[dict exists $candidates $site]} {
          lappend sites $site
        }
      }
    }
    if {$hardest eq "" || [llength $sites] < [llength $hardest_sites]} {
      set hardest $index
      set hardest_sites $sites
    }
  }
  if {![llength $hardest_sites]} {
    puts "uncovered bin at [lmap v [lindex $centres $hardest] {expr {double($v) / $spare_dbu}}] um"
    error "spares: [dict size $uncovered] bins of cells lie beyond the reach of every free site"
  }
  set best ""
  set best_count -1
  foreach site $hardest_sites {
    set count 0
    foreach index [dict get $candidates $site] {
      if {[dict exists $uncovered $index]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $site
      set best_count $count
    }
  }
  foreach index [dict get $candidates $best] {
    dict unset uncovered $index
  }
  dict unset candidates $best
  lappend chosen [list {*}$best core_clk]

  # Sites that would overlap the chosen one go
  lassign $best bx by
  foreach site [dict keys $candidates] {
    lassign $site sx sy
    if {abs($sx - $bx) < $spare_width && abs($sy - $by) < 2 * $spare_row_height} {
      dict unset candidates $site
    }
  }
}

# SRAM clock pins, taken at the halo's nearest edge, since the tree stage
# may put a buffer and a padding chain there that the cover of the cells
# does not reach. Such a pin gets an island of its own at the nearest free
# site, and the other islands stay where the cover put them.
foreach site $chosen {
  lassign $site x y
  foreach row_y [list $y [expr {$y + $spare_row_height}]] {
    dict lappend spare_taken $row_y [list $x [expr {$x + $spare_width}]]
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$spare_block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "dm_tile"} {
    continue
  }
  set sram_clock_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_source $net] ni {core_clk fab_clk}} {
      continue
    }
    incr sram_clock_pins
    set box [$iterm getBBox]
    set point [outside_blocks [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $blocked]
    if {[lindex $point 0] eq ""} {
      error "spares: no place outside the halos for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set reached 0
    foreach site $chosen {
      if {[llength [bins_within [lrange $site 0 1] [list $point] $spare_reach_target]]} {
        set reached 1
        break
      }
    }
    if {$reached} {
      continue
    }
    set site [spare_site {*}$point 10.0]
    if {$site eq ""} {
      error "spares: no free site within 10 um of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend chosen [list {*}$site core_clk]
    foreach row_y [list [lindex $site 1] [expr {[lindex $site 1] + $spare_row_height}]] {
      dict lappend spare_taken $row_y [list [lindex $site 0] [expr {[lindex $site 0] + $spare_width}]]
    }
    puts "spares: island for [$inst getName]/[[$iterm getMTerm] getName] at\
      [lmap v $site {format %.2f [expr {double($v) / $spare_dbu}]}] um"
  }
  if {!$sram_clock_pins} {
    error "spares: no clock pin of [$inst getName] on core_clk or fab_clk"
  }
}

# Islands numbered from west to east, then from south to north. Of those
# within 10 um of a register, every other one has flops, and the one on
# fab_clk always. The islands by the ports get none: their gates would hang
# on long wires from the register trees.
set flops {}
foreach inst [$spare_block getInsts] {
  if {[cell_class [$inst getMaster]] eq "flop" && ![string match spare_* [$inst getName]]} {
    lappend flops [$inst getLocation]
  }
}
proc near_flops {x y flops} {
  foreach flop $flops {
    if {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y) <= 10 * $::spare_dbu} {
      return 1
    }
  }
  return 0
}
set index 0
set near 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $chosen]] {
  lassign $site x y clock
  set with_flops [expr {$clock eq "fab_clk"}]
  if {[near_flops [expr {$x + $spare_width / 2}] $y $flops]} {
    set with_flops [expr {$with_flops || $near % 2 == 0}]
    incr near
  }
  make_island $index $x $y [[$spare_block findBTerm $clock] getNet] $with_flops
  incr index
}

# Rows beyond the reach of every island are blocked for placement until the
# finishing stage takes the blockages out before the fill. Later stages add
# padding chains and hold buffers where global placement put no cells, and
# the blockages keep each of them within spare_reach_guard of an island. The
# column channels stay open, since no island may stand there and the spare
# check counts their cells apart.
set island_boxes [dict values [spare_island_boxes]]
set row_fixed [dict create]
foreach inst [$spare_block getInsts] {
  if {![$inst isFixed] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $spare_row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend row_fixed $y [list [$box xMin] [$box xMax]]
    }
  }
}
set blockages 0
set blocked_area 0
foreach row_y $spare_row_ys {
  set middle [expr {$row_y + $spare_row_height / 2}]
  set open {}
  foreach box $island_boxes {
    lassign $box x0 y0 x1 y1
    set dy [expr {$middle < $y0 ? $y0 - $middle : ($middle > $y1 ? $middle - $y1 : 0)}]
    set left [expr {$spare_reach_guard - $dy}]
    if {$left >= 0} {
      lappend open [list [expr {$x0 - $left}] [expr {$x1 + $left}]]
    }
  }
  foreach box $column_channels {
    lassign $box x0 y0 x1 y1
    if {$row_y < $y1 && $row_y + $spare_row_height > $y0} {
      lappend open [list $x0 $x1]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $open] {
    lassign $span from to
    if {[llength $merged] && $from <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
    } else {
      lappend merged [list $from $to]
    }
  }
  set fixed_spans {}
  if {[dict exists $row_fixed $row_y]} {
    set fixed_spans [dict get $row_fixed $row_y]
  }
  foreach segment [dict get $spare_rows $row_y] {
    lassign $segment from to
    set x $from
    foreach span [concat $merged [list [list $to $to]]] {
      lassign $span open_from open_to
      set gap_to [expr {min($open_from, $to)}]
      if {$gap_to > $x} {
        # Around the fixed cells (taps, end caps), which a blockage may
        # not overlap
        set piece_from $x
        foreach fixed [concat [lsort -integer -index 0 $fixed_spans] [list [list $gap_to $gap_to]]] {
          lassign $fixed fixed_from fixed_to
          if {$fixed_to <= $piece_from} {
            continue
          }
          set piece_to [expr {min($fixed_from, $gap_to)}]
          if {$piece_to > $piece_from} {
            odb::dbBlockage_create $spare_block $piece_from $row_y $piece_to [expr {$row_y + $spare_row_height}]
            incr blockages
            set blocked_area [expr {$blocked_area + double($piece_to - $piece_from) * $spare_row_height}]
          }
          set piece_from [expr {max($piece_from, $fixed_to)}]
          if {$piece_from >= $gap_to} {
            break
          }
        }
      }
      set x [expr {max($x, $open_to)}]
      if {$x >= $to} {
        break
      }
    }
  }
}
puts [format "spares: %d placement blockages over %.1f um2 of rows beyond %.1f um of every island" \
  $blockages [expr {$blocked_area / $spare_dbu / $spare_dbu}] [expr {double($spare_reach_guard) / $spare_dbu}]]

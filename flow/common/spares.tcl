# Spare islands for metal-only ECOs
#
# An island is two rows tall. The lower row holds the two scan flops, their
# clock gate and the two tie cells; the upper row the logic cells:
#
#   upper: inv0 inv1 nand0 nand1 nor0 nor1 aoi oai xnor buf
#   lower: ff0 ff1 icg tiehi tielo
#
# Every other island has no flops and no gate, since flops in all of them
# put both levels over their cell area goals.
#
# Inputs: the NAND2 and AOI22 inputs on the island's tie-high, every other
# logic input, the gate's enable and the flops' D on its tie-low. The gate's
# clock goes on the island's clock, its test enable and the flops' SE on
# scan_en; the flops' clock on the gate's output. Outputs are open, apart
# from the flops' QN, which the stitching joins to the chain. The logic
# cells, the ties and the tie nets are dont_touch, so that the tie repair
# leaves one tie of each kind. The flops and the gate are left free for the
# tree builder, and restore_spares puts back their size after repair.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Cells that the design uses, in the flavor of its flops and ties
set spare_cells {
  ff0 SDFHx1_ASAP7_75t_L ff1 SDFHx1_ASAP7_75t_L icg ICGx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
  aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L xnor XNOR2x2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
}
set spare_lower {ff0 ff1 icg tiehi tielo}
set spare_lower_logic {tiehi tielo}
set spare_upper {inv0 inv1 nand0 nand1 nor0 nor1 aoi oai xnor buf}
set spare_high_roles {nand0 nand1 aoi}

proc spare_master {role} {
  return [[ord::get_db] findMaster [dict get $::spare_cells $role]]
}

proc spare_row_width {roles} {
  set width 0
  foreach role $roles {
    incr width [[spare_master $role] getWidth]
  }
  return $width
}

set spare_width [expr {max([spare_row_width $spare_lower], [spare_row_width $spare_upper])}]

# Row segments by their lower edge, and the fixed cells that lie on them
set spare_rows [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth] [$box yMax]]
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]
set spare_row_height [expr {[lindex $spare_row_ys 1] - [lindex $spare_row_ys 0]}]
set spare_site_width [lindex [lindex [dict get $spare_rows [lindex $spare_row_ys 0]] 0] 3]

set spare_taken [dict create]
foreach inst [$spare_block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $spare_row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend spare_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Areas that a level keeps islands out of, as {x0 y0 x1 y1} in dbu
set spare_keepouts {}

# The row segment at y that holds [x0, x1), or ""
proc spare_segment {y x0 x1} {
  if {![dict exists $::spare_rows $y]} {
    return ""
  }
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment from to
    if {$from <= $x0 && $x1 <= $to} {
      return $segment
    }
  }
  return ""
}

proc spare_site_free {x y} {
  set x1 [expr {$x + $::spare_width}]
  set y1 [expr {$y + 2 * $::spare_row_height}]
  foreach row_y [list $y [expr {$y + $::spare_row_height}]] {
    if {[spare_segment $row_y $x $x1] eq ""} {
      return 0
    }
    if {[dict exists $::spare_taken $row_y]} {
      foreach span [dict get $::spare_taken $row_y] {
        if {[lindex $span 0] < $x1 && $x < [lindex $span 1]} {
          return 0
        }
      }
    }
  }
  foreach box $::spare_keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$kx0 < $x1 && $x < $kx1 && $ky0 < $y1 && $y < $ky1} {
      return 0
    }
  }
  return 1
}

# The free island site whose middle lies nearest (x, y) in dbu, by
# Manhattan distance, searched out to a radius in um. Gives the lower left
# corner, or "" where none lies within it.
proc spare_site {x y radius} {
  set limit [expr {round($radius * $::spare_dbu)}]
  set half_w [expr {$::spare_width / 2}]
  set best ""
  foreach row_y $::spare_row_ys {
    set dy [expr {abs($row_y + $::spare_row_height - $y)}]
    if {$dy > $limit} {
      continue
    }
    set row_segments [dict get $::spare_rows $row_y]
    set site [lindex [lindex $row_segments 0] 3]
    set origin [lindex [lindex $row_segments 0] 0]
    # Columns outward from the target, one site at a time
    set x0 [expr {$origin + round(double($x - $half_w - $origin) / $site) * $site}]
    for {set step 0} {$dy + $step * $site <= $limit} {incr step} {
      if {$best ne "" && $dy + $step * $site >= [lindex $best 2]} {
        break
      }
      foreach sx [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
        if {[spare_site_free $sx $row_y]} {
          set distance [expr {abs($sx + $half_w - $x) + $dy}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $sx $row_y $distance]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lrange $best 0 1]
}

proc spare_net {name} {
  set net [odb::dbNet_create $::spare_block $name]
  return $net
}

# One island with its lower left corner at (x, y) in dbu, with or without
# flops, its clock gate on clock_net. Gives the island's instances.
set spare_islands {}
proc make_island {index x y clock_net with_flops} {
  global spare_block spare_lower spare_lower_logic spare_upper spare_high_roles spare_row_height
  set prefix spare_$index
  set scan_enable [[$spare_block findBTerm scan_en] getNet]
  set insts [dict create]
  set lower [expr {$with_flops ? $spare_lower : $spare_lower_logic}]
  foreach roles [list $lower $spare_upper] row_y [list $y [expr {$y + $spare_row_height}]] {
    set orient [lindex [spare_segment $row_y $x [expr {$x + 1}]] 2]
    set cx $x
    foreach role $roles {
      set master [spare_master $role]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      dict set insts $role $inst
      incr cx [$master getWidth]
    }
    dict lappend ::spare_taken $row_y [list $x $cx]
  }

  set high [spare_net ${prefix}_tie_hi]
  set low [spare_net ${prefix}_tie_lo]
  [[dict get $insts tiehi] findITerm H] connect $high
  [[dict get $insts tielo] findITerm L] connect $low
  foreach role $spare_upper {
    set inst [dict get $insts $role]
    set tie [expr {$role in $spare_high_roles ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
  }

  if {!$with_flops} {
    lappend ::spare_islands [list $prefix $x $y -]
    return $insts
  }

  set gate [dict get $insts icg]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SE] connect $scan_enable
  set gated [spare_net ${prefix}_gclk]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach role {ff0 ff1} tie [list $high $low] {
    set flop [dict get $insts $role]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm D] connect $tie
    [$flop findITerm SE] connect $scan_enable
  }

  # The gate's enable comes from the first flop, whose D is tied high. With
  # the enable tied low, the timer takes the gated clock for a constant in
  # both modes (the kit's gate model ignores SE), and leaves the spare flops
  # and their chain neighbours unconstrained. Wired so, the gate passes at
  # most one edge after power-up or a shift, and then stays shut.
  set enable [spare_net ${prefix}_enable]
  [[dict get $insts ff0] findITerm QN] connect $enable
  [$gate findITerm ENA] connect $enable

  lappend ::spare_islands [list $prefix $x $y [$clock_net getName]]
  return $insts
}

# Islands are fixed once the level has made them all, so that detailed
# placement legalizes the rest around them. Their supplies are joined
# first, since global_connect passes over a dont_touch cell.
proc fix_islands {} {
  global_connect
  foreach inst [$::spare_block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {[cell_class [$inst getMaster]] ni {flop icg}} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^spare_\d+_tie_(hi|lo)$} [$net getName]]} {
          $net setDoNotTouch 1
        }
      }
    }
  }
}

# Largest Manhattan distance (um) from a standard cell's middle to the
# nearest point of an island's outline
proc spare_island_boxes {} {
  set boxes [dict create]
  foreach inst [$::spare_block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> island]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $boxes $island]} {
      dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign [dict get $boxes $island] x0 y0 x1 y1
      dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return $boxes
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

proc spare_reach {} {
  set boxes [dict values [spare_island_boxes]]
  set worst 0
  set worst_inst ""
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [cell_class $master] eq "physical" || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach island $boxes {
      set distance [box_distance $island $x $y]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst [$inst getName]
    }
  }
  return [list [expr {double($worst) / $::spare_dbu}] $worst_inst]
}

proc report_islands {} {
  global report_dir spare_dbu
  set handle [open $report_dir/spare_islands.rpt w]
  puts $handle "# Spare islands: name, lower left corner (um), clock of the gate (- for none)"
  foreach island $::spare_islands {
    lassign $island name x y clock
    puts $handle [format "%-10s %10.3f %10.3f %s" $name [expr {double($x) / $spare_dbu}] \
      [expr {double($y) / $spare_dbu}] $clock]
  }
  lassign [spare_reach] reach inst
  puts $handle [format "largest distance from a cell to an island: %.2f um (%s)" $reach $inst]
  close $handle
  puts [format "spare islands: %d, largest distance from a cell %.2f um (%s)" \
    [llength $::spare_islands] $reach $inst]
}

source flow/$level/spares.tcl
fix_islands
report_islands

# Spare island rules, sourced by check_spares.tcl (final database) and
# check_targets.tcl (placed database). Expects block, dbu, level and the
# proc verdict from the caller.

set spare_types {
  INV 2 NAND2 2 NOR2 2 AOI22 1 OAI22 1 XOR2 1 BUF 1 TIEHI 1 TIELO 1
}
set spare_flop_types {SDFH 2 ICG 1}
set spare_logic_types {INV NAND2 NOR2 AOI22 OAI22 XOR2 BUF}

proc spare_type {master} {
  set name [$master getName]
  foreach {pattern type} {
    INVx* INV NAND2x* NAND2 NOR2x* NOR2 AOI22x* AOI22 OAI22x* OAI22
    XOR2x* XOR2 XNOR2x* XOR2 BUFx* BUF SDFHx* SDFH ICGx* ICG TIEHIx* TIEHI TIELOx* TIELO
  } {
    if {[string match $pattern $name]} {
      return $type
    }
  }
  return other
}

# Islands and their instances by type
set islands [dict create]
set malformed {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^(spare_\d+)_[a-z0-9]+$} [$inst getName] -> island]} {
    lappend malformed $inst
    continue
  }
  set type [spare_type [$inst getMaster]]
  set members {}
  if {[dict exists $islands $island $type]} {
    set members [dict get $islands $island $type]
  }
  lappend members $inst
  dict set islands $island $type $members
}

proc island_of {inst} {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> island]} {
    return $island
  }
  return ""
}

proc island_box {members} {
  set x0 ""
  foreach inst $members {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc island_members {island} {
  return [concat {*}[dict values [dict get $::islands $island]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Back through buffers to the net that feeds them
proc net_behind_buffers {net} {
  for {set hop 0} {$hop < 12 && $net ne "NULL"} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_class [[$driver getInst] getMaster]] ne "buffer"} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Loads of a net, followed through buffers
proc loads_beyond_buffers {net} {
  set loads {}
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[cell_class [[$iterm getInst] getMaster]] eq "buffer"} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
    }
    set frontier $next
  }
  return $loads
}

# Flops on the scan chains, traced from every scan_in port
set chained [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next ""
    foreach load [loads_beyond_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        continue
      }
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI" || [regexp {^scan_in\[\d+\]$} $pin]} {
        set next [list [$load getInst] $pin]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    lassign $next inst pin
    if {$pin eq "SI"} {
      if {[dict exists $chained [$inst getName]]} {
        break
      }
      dict set chained [$inst getName] 1
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Regions of the top: west and east strips and the central channel
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dm_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc island_region {box} {
  if {![llength $::tiles]} {
    return core
  }
  set first [tcl::mathfunc::min {*}[lmap tile $::tiles {lindex $tile 0}]]
  set last [tcl::mathfunc::max {*}[lmap tile $::tiles {lindex $tile 2}]]
  if {[lindex $box 2] <= $first} {
    return west
  }
  if {[lindex $box 0] >= $last} {
    return east
  }
  return channel
}

# Islands against the plan
set problems {}
set region_counts [dict create west 0 channel 0 east 0 core 0]
foreach inst $malformed {
  lappend problems "[$inst getName] is named like a spare but is no island's"
}
dict for {island types} $islands {
  dict incr region_counts [island_region [island_box [island_members $island]]]
}
set count [dict size $islands]
if {$level eq "dm_tile"} {
  set islands_ok [expr {$count == 24}]
  set islands_detail "$count islands (plan: a grid of 4 x 6)"
} else {
  set islands_ok [expr {[dict get $region_counts channel] >= 7 \
    && [dict get $region_counts west] + [dict get $region_counts east] >= 11}]
  set islands_detail "$count islands: [dict get $region_counts west] west, [dict get $region_counts channel]\
    channel, [dict get $region_counts east] east (plan: 7 or more in the channel, 11 or more in the strips)"
}
# Every island that the placement stage made, by its report
set made {}
set report $report_dir/spare_islands.rpt
if {![file readable $report]} {
  lappend problems "no island report $report"
} else {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(spare_\d+)\s} $line -> name]} {
      lappend made $name
    }
  }
  close $handle
  foreach name $made {
    if {![dict exists $islands $name]} {
      lappend problems "$name of the placement's report is missing"
    }
  }
  foreach name [dict keys $islands] {
    if {$name ni $made} {
      lappend problems "$name is not in the placement's report"
    }
  }
}
verdict spare_islands [expr {$islands_ok && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 2] ", "] : "$islands_detail, as the placement made them"}]

# Cells by type, flavor, placement and dont_touch. Every other island, and
# at the top the one on fab_clk, has the flops and their gate.
set problems {}
set flavor [lindex [split [lindex $tie_high 0] _] end]
set flop_islands 0
dict for {island types} $islands {
  set planned $spare_types
  if {[dict exists $types SDFH] || [dict exists $types ICG]} {
    lappend planned {*}$spare_flop_types
    incr flop_islands
  }
  foreach {type expected} $planned {
    set found [expr {[dict exists $types $type] ? [llength [dict get $types $type]] : 0}]
    if {$found != $expected} {
      lappend problems "$island has $found $type (plan $expected)"
    }
  }
  if {[dict exists $types other]} {
    lappend problems "$island has cells of no planned type"
  }
  foreach inst [island_members $island] {
    set type [spare_type [$inst getMaster]]
    if {![string match *_$flavor [[$inst getMaster] getName]]} {
      lappend problems "[$inst getName] is not of the $flavor flavor"
    }
    if {$type in {SDFH ICG} && ![string match [dict get {SDFH SDFHx1_* ICG ICGx1_*} $type] [[$inst getMaster] getName]]} {
      lappend problems "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] is not fixed"
    }
    set untouchable [expr {$type ni {SDFH ICG}}]
    if {[$inst isDoNotTouch] != $untouchable} {
      lappend problems "[$inst getName] dont_touch is [$inst isDoNotTouch]"
    }
  }
}
set planned_flops [expr {$level eq "dm_tile" ? 12 : [dict size $islands] / 3}]
if {$level eq "dm_tile" ? $flop_islands != 12 : $flop_islands < $planned_flops} {
  lappend problems "$flop_islands islands with flops (plan: [expr {$level eq "dm_tile" ? 12 : "$planned_flops or more"}])"
}
verdict spare_cells [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : \
    "every island: 2 INV, 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2 or XNOR2, BUF, TIEHI, TIELO;\
    $flop_islands of them 2 SDFHx1 and ICGx1; fixed, logic and ties dont_touch"}]

# The island's own tie of each kind
proc island_tie {island kind} {
  set types [dict get $::islands $island]
  if {![dict exists $types $kind] || [llength [dict get $types $kind]] != 1} {
    return NULL
  }
  set tie [lindex [dict get $types $kind] 0]
  return [[$tie findITerm [expr {$kind eq "TIEHI" ? "H" : "L"}]] getNet]
}

# Inputs tied, outputs open, flops behind the gate and on a chain, and no
# function net on any spare pin
set tie_problems {}
set open_problems {}
set clock_problems {}
set net_problems {}
dict for {island types} $islands {
  set high [island_tie $island TIEHI]
  set low [island_tie $island TIELO]
  set ties [list $high $low]
  foreach net $ties kind {high low} {
    if {$net eq "NULL"} {
      lappend tie_problems "$island has no single tie-$kind"
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend tie_problems "[$net getName] is not dont_touch"
    }
    foreach iterm [$net getITerms] {
      if {[island_of [$iterm getInst]] ne $island} {
        lappend net_problems "[$net getName] reaches [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend net_problems "[$net getName] reaches a port"
    }
  }
  set gates [expr {[dict exists $types ICG] ? [dict get $types ICG] : {}}]
  set gate [lindex $gates 0]
  set flops [expr {[dict exists $types SDFH] ? [dict get $types SDFH] : {}}]
  foreach inst [island_members $island] {
    set type [spare_type [$inst getMaster]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$type in $::spare_logic_types} {
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend open_problems "[$inst getName]/$pin drives [$net getName]"
          }
        } elseif {$type eq "SDFH"} {
          # QN: the chain, and for the first flop the gate's enable
          foreach load [loads_beyond_buffers $net] {
            if {[string match *dbBTerm* $load]} {
              if {![regexp {^scan_out\[\d+\]$} [$load getName]]} {
                lappend net_problems "[$inst getName]/QN reaches port [$load getName]"
              }
              continue
            }
            set load_pin [[$load getMTerm] getName]
            if {$load_pin eq "SI" || [regexp {^scan_in\[\d+\]$} $load_pin]} {
              continue
            }
            if {$load_pin eq "ENA" && [$load getInst] eq $gate} {
              continue
            }
            lappend net_problems "[$inst getName]/QN reaches [[$load getInst] getName]/$load_pin"
          }
        } elseif {$type eq "ICG"} {
          foreach load [loads_beyond_buffers $net] {
            if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "CLK" || [$load getInst] ni $flops} {
              lappend net_problems "[$inst getName]/GCLK reaches more than the island's flops"
              break
            }
          }
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend tie_problems "[$inst getName]/$pin is open"
        continue
      }
      switch -- "$type $pin" {
        "ICG CLK" {
          if {[clock_source $net] eq ""} {
            lappend clock_problems "$island gate is on no clock port's tree"
          }
        }
        "ICG ENA" {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [$driver getInst] ni $flops || [[$driver getMTerm] getName] ne "QN"} {
            lappend clock_problems "$island gate's enable is not its first flop's QN"
          }
        }
        "ICG SE" - "SDFH SE" {
          if {[net_behind_buffers $net] ne $::scan_enable} {
            lappend net_problems "[$inst getName]/SE is not on scan_en"
          }
        }
        "SDFH CLK" {
          set driver [[net_behind_buffers $net] getFirstOutput]
          if {$driver eq "NULL" || [$driver getInst] ne $gate} {
            lappend clock_problems "[$inst getName] is not behind its island's gate"
          }
        }
        "SDFH SI" {
          if {![dict exists $::chained [$inst getName]]} {
            lappend clock_problems "[$inst getName] is on no chain"
          }
        }
        default {
          if {$net ni $ties} {
            lappend tie_problems "[$inst getName]/$pin is on [$net getName]"
            if {![string match ${island}_* [$net getName]]} {
              lappend net_problems "[$inst getName]/$pin is on [$net getName]"
            }
          }
        }
      }
    }
  }
}
verdict spare_ties [expr {![llength $tie_problems]}] \
  [expr {[llength $tie_problems] ? [join [lrange $tie_problems 0 4] ", "] : \
    "every spare input on its island's one tie-high or tie-low, apart from clock, scan and the gate's enable"}]
verdict spare_outputs [expr {![llength $open_problems]}] \
  [expr {[llength $open_problems] ? [join [lrange $open_problems 0 4] ", "] : "every spare logic output open"}]
verdict spare_flops [expr {![llength $clock_problems]}] \
  [expr {[llength $clock_problems] ? [join [lrange $clock_problems 0 4] ", "] : \
    "every spare flop behind its island's gate and on a chain, every gate on a clock tree"}]
verdict spare_nets [expr {![llength $net_problems]}] \
  [expr {[llength $net_problems] ? [join [lrange $net_problems 0 4] ", "] : "no function net on a spare"}]

# Keep-outs at the top: macro halos, column channels, the skid buffer
if {$level eq "dm_top"} {
  set keepouts {}
  set halo [expr {round($macro_halo * $dbu)}]
  set skid {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [list [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
    } elseif {[string match u_reorder.u_skid.* [$inst getName]]} {
      lappend skid $inst
    }
  }
  if {[llength $skid]} {
    lappend keepouts [list skid_buffer [island_box $skid]]
  }
  foreach a $tiles {
    foreach b $tiles {
      if {[lindex $a 1] == [lindex $b 1] && [lindex $b 0] > [lindex $a 2] \
          && [lindex $b 0] - [lindex $a 2] < 10 * $dbu} {
        lappend keepouts [list column_channel [list [lindex $a 2] [lindex $a 1] [lindex $b 0] [lindex $a 3]]]
      }
    }
  }
  set problems {}
  if {![llength $skid]} {
    lappend problems "no skid buffer cells found"
  }
  dict for {island types} $islands {
    set box [island_box [island_members $island]]
    foreach keepout $keepouts {
      if {[overlaps $box [lindex $keepout 1]]} {
        lappend problems "$island lies in [lindex $keepout 0]"
      }
    }
  }
  verdict spare_keepouts [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : \
      "no island in a macro halo, a column channel or the skid buffer's area"}]

  set fab {}
  dict for {island types} $islands {
    if {[dict exists $types ICG] && [clock_source [[[lindex [dict get $types ICG] 0] findITerm CLK] getNet]] eq "fab_clk"} {
      lappend fab $island
    }
  }
  set fab_region [expr {[llength $fab] == 1 ? [island_region [island_box [island_members [lindex $fab 0]]]] : ""}]
  verdict spare_fab_clk [expr {[llength $fab] == 1 && $fab_region eq "west"}] \
    "islands on fab_clk: [llength $fab] ([join $fab ", "], [expr {$fab_region eq "" ? "none" : $fab_region}]; plan: one, at the AHB-Lite slave)"
}

# Reach: the largest Manhattan distance from a cell's middle to the nearest
# point of an island's outline. At the top, cells in the column channels are
# counted apart: no island may stand there, and the tiles flank them for
# 96 um, so no island can come within reach of most of them.
set channels {}
if {$level eq "dm_top"} {
  foreach keepout $keepouts {
    if {[lindex $keepout 0] eq "column_channel"} {
      lappend channels [lindex $keepout 1]
    }
  }
}
set boxes [lmap island [dict keys $islands] {island_box [island_members $island]}]
set worst 0
set worst_name ""
set in_channels [dict create]
set channel_worst 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [cell_class $master] eq "physical" || [island_of $inst] ne ""} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_channel 0
  foreach channel $channels {
    if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $channel]} {
      set in_channel 1
    }
  }
  if {$in_channel} {
    dict incr in_channels [cell_class $master]
  }
  set nearest ""
  foreach island $boxes {
    lassign $island x0 y0 x1 y1
    set distance [expr {($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)) \
      + ($y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0))}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set worst inf
    set worst_name [$inst getName]
    break
  }
  if {$in_channel} {
    set channel_worst [expr {max($channel_worst, $nearest)}]
  } elseif {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set reach_limit [dict get {dm_tile 15.0 dm_top 25.0} $level]
set reach [expr {$worst eq "inf" ? "inf" : double($worst) / $dbu}]
set apart [expr {[dict size $in_channels] ? [format ", apart from the column channels' cells (%s, up to %.1f um)" \
  [join [lmap {class count} $in_channels {list $count $class}] {, }] [expr {double($channel_worst) / $dbu}]] : ""}]
verdict spare_reach [expr {$reach ne "inf" && $reach <= $reach_limit}] \
  [expr {$reach eq "inf" ? "no island" : [format "%.2f um from %s to its nearest island (at most %.0f um)%s" \
    $reach $worst_name $reach_limit $apart]}]

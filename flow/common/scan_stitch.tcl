# Scan chains stitched by location after global placement. Each clock's
# flops are cut into bands of equal count, one chain per band, and a chain
# runs through its band in vertical strips from west to east, down the
# first strip and then alternating. Chain k runs from scan_in[k] to
# scan_out[k], through the chains of the hardened block that the plan gives
# it after its own flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(5.0 * $dbu)}]

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A port net of its own, named after the port and freed from the constant
# driver that synthesis gave it
proc free_port_net {bterm} {
  set block [ord::get_db_block]
  set name [$bterm getName]
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 1} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[cell_class [$inst getMaster]] in {tie buffer}} {
        odb::dbInst_destroy $inst
      }
    }
    if {[$net getName] ne $name && [$block findNet $name] eq "NULL"} {
      $net rename $name
    }
    return $net
  }
  $bterm disconnect
  if {[$net getName] eq $name} {
    $net rename "${name}_shared"
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

# Flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops_of [clock_source [[$inst findITerm CLK] getNet]] $inst
}

set planned {}
foreach plan $scan_plan {
  lappend planned [lindex $plan 0]
}
foreach clock [dict keys $flops_of] {
  if {$clock ni $planned} {
    error "scan stitching: flops on '$clock' belong to no chain"
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $base_buffer]
set handle [open $report_dir/scan_chains.rpt w]

foreach plan $scan_plan {
  lassign $plan clock first_chain chains blocks
  if {![dict exists $flops_of $clock]} {
    error "scan stitching: no flops on clock $clock"
  }
  set placed {}
  foreach inst [dict get $flops_of $clock] {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set count [llength $placed]

  for {set band 0} {$band < $chains} {incr band} {
    set chain [expr {$first_chain + $band}]
    set members [lrange $placed [expr {$band * $count / $chains}] \
      [expr {($band + 1) * $count / $chains - 1}]]

    # Serpentine order through the band
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set column [expr {$x / $strip}]
      set rank [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $inst $column $rank]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }

    # A chain must not end on the first stage of a synchronizer
    if {[first_stage [lindex $order end]]} {
      set keep [llength $order]
      while {[incr keep -1] > 0 && [first_stage [lindex $order $keep]]} {}
      set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
    }

    # Stitch
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }
    # Through the block's chains, in the order of its scan ports
    set hardened [lindex $blocks $band]
    set through ""
    if {$hardened ne ""} {
      set inst [$block findInst $hardened]
      set index 0
      while {[set scan_input [$inst findITerm "scan_in\[$index\]"]] ne "NULL"} {
        set tie [$scan_input getNet]
        $scan_input disconnect
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
          odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
          odb::dbNet_destroy $tie
        }
        $scan_input connect $previous
        set previous [output_net [$inst findITerm "scan_out\[$index\]"] "${hardened}_scan_out_$index"]
        incr index
      }
      set through "  then $hardened scan_in\[0\] to scan_out\[[expr {$index - 1}]\]"
    }

    set port_net [free_port_net [$block findBTerm "scan_out\[$chain\]"]]
    set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    $driver setLocation {*}[[lindex $order end] getLocation]
    $driver setPlacementStatus PLACED

    puts $handle "chain $chain clock $clock scan_in\[$chain\] -> scan_out\[$chain\] flops [llength $order]"
    set index 0
    foreach inst $order {
      lassign [$inst getLocation] x y
      puts $handle [format "  %5d %10.3f %10.3f %s" $index [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [$inst getName]]
      incr index
    }
    if {$through ne ""} {
      puts $handle $through
    }
    puts "scan chain $chain: [llength $order] flops on $clock"
  }
}
close $handle

# Scan enable tree. The functional mode holds scan_en by case analysis, so
# neither the port buffering nor the repair sees this net: a buffer is
# placed for every 6 um bin of loads, one for every 24 um bin of those
# buffers, and a root buffer drives the branches.
proc split_loads {net loads size master prefix} {
  set block [ord::get_db_block]
  set bins {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {$x / $size}],[expr {$y / $size}]" $iterm
  }
  set inputs {}
  set index 0
  dict for {key members} $bins {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    # A net named like an instance makes SPEF readers take its nodes for pins
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set leaves [split_loads $scan_enable $loads [expr {round(6.0 * $dbu)}] \
  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_enable_leaf]
set branches [split_loads $scan_enable $leaves [expr {round(24.0 * $dbu)}] \
  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] scan_enable_branch]
split_loads $scan_enable $branches [expr {round(1000.0 * $dbu)}] \
  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_enable_root
puts "scan enable tree: [llength $leaves] leaf and [llength $branches] branch buffers"

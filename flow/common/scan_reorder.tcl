# Scan chains reordered by clock leaf once the tree is built. Each chain
# keeps its flops, its scan input and whatever follows its last flop, but
# the flops are regrouped so that neighbours in the chain hang on the same
# leaf net of the tree. A shift path between two leaves sees their skew and
# needs hold buffers, a path within one leaf needs none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The next element of a chain on a net: the scan input of a flop, a scan
# input of a hardened block, or the scan output driver, looked for through
# the buffers that repair may have put on the net
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      return $iterm
    }
    if {[$master isBlock] && [string match scan_in* $pin]} {
      return $iterm
    }
    if {[string match scan_out_driver_* [$inst getName]]} {
      return $iterm
    }
    if {[cell_class $master] eq "buffer"} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set handle [open $report_dir/scan_chains.rpt w]
set chain 0
while {[set scan_input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  # The chain as stitched
  set members {}
  set net [$scan_input getNet]
  while {[set next [scan_successor $net]] ne ""} {
    set inst [$next getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] ||
        [[$next getMTerm] getName] ne "SI"} {
      break
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail $next
  if {![llength $members]} {
    error "scan reorder: scan_in\[$chain\] reaches no flop"
  }
  set head [[[lindex $members 0] findITerm SI] getNet]

  # Leaves in the order in which the chain first meets them, each leaf's
  # flops in their stitched order
  set leaves {}
  foreach inst $members {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set order [concat {*}[dict values $leaves]]

  # A chain must not end on the first stage of a synchronizer
  if {[first_stage [lindex $order end]]} {
    set keep [llength $order]
    while {[incr keep -1] > 0 && [first_stage [lindex $order $keep]]} {}
    set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
  }

  # Stitch again
  set previous $head
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$tail ne ""} {
    $tail disconnect
    $tail connect $previous
  }

  puts $handle "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] flops [llength $order] leaves [dict size $leaves]"
  set index 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    puts $handle [format "  %5d %10.3f %10.3f %-28s %s" $index [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [[[$inst findITerm CLK] getNet] getName] [$inst getName]]
    incr index
  }
  if {$tail ne "" && [[[$tail getInst] getMaster] isBlock]} {
    puts $handle "  then [[$tail getInst] getName] [[$tail getMTerm] getName]"
  }
  puts "scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves"
  incr chain
}
close $handle

# SLVT share of each level's standard cells, at most 25% (openroad).
# SOURCE=signoff or final (the default) reads build/LEVEL/6_final.odb, which
# signoff reads too, and a stage such as SOURCE=3_place reads that stage's
# database. TILE_DB or TOP_DB name another database of a level.
#
# Cells without a signal pin (taps, fillers, decaps) and macros are left out
# of the count. SLVT cells are those whose master ends in _SL.

set max_share 25.0
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "signoff"}]
set stage [expr {$source in {signoff final} ? "6_final" : $source}]
set failed 0

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# {cells slvt excluded}, with the excluded masters and their counts
proc count_cells {block} {
  set cells 0
  set slvt 0
  set excluded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![signal_pins $master]} {
      dict incr excluded [$master getName]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $excluded]
}

set total_cells 0
set total_slvt 0
foreach {level variable copies} {dm_tile TILE_DB 8 dm_top TOP_DB 1} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$stage.odb"}]
  if {![file readable $path]} {
    puts "FAIL slvt_share $level: no database at $path"
    incr failed
    continue
  }
  if {[catch {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    lassign [count_cells $block] cells slvt excluded
    odb::dbDatabase_destroy $db
  } message]} {
    puts "FAIL slvt_share $level: $path could not be read: $message"
    incr failed
    continue
  }
  if {!$cells} {
    puts "FAIL slvt_share $level: no standard cells in $path"
    incr failed
    continue
  }

  set share [expr {100.0 * $slvt / $cells}]
  set left_out {}
  dict for {master count} $excluded {
    lappend left_out "$count $master"
  }
  set ok [expr {$share <= $max_share}]
  puts [format "%s slvt_share %s: %d of %d standard cells are SLVT, %.1f%% (at most %.0f%%), in %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $level $slvt $cells $share $max_share $path]
  puts "  left out: [join [lsort -dictionary $left_out] {, }]"
  if {!$ok} {
    incr failed
  }
  incr total_cells [expr {$copies * $cells}]
  incr total_slvt [expr {$copies * $slvt}]
}

if {$total_cells} {
  puts [format "NOTE slvt_share whole block: %d of %d standard cells, %.1f%%, with eight tiles" \
    $total_slvt $total_cells [expr {100.0 * $total_slvt / $total_cells}]]
}
if {$failed} {
  puts "FAIL slvt_share: $failed of 2 levels failed"
  exit 1
}
puts "PASS slvt_share: both levels within $max_share%"

# Spare islands of a level's database against the plan (make check-spares)
#
#   LEVEL=dm_top STAGE=6_final openroad -no_init -no_splash -exit scripts/check_spares.tcl
#
# FAULT plants a fault in the loaded copy first, to show that the check
# fails on it: function_net (a spare input moved onto a function net),
# missing_island (one island's cells removed) or split_tie (a second
# tie-low in one island, as the tie repair would leave).
source flow/common/open.tcl
source flow/common/checks.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $build_dir/$stage.odb
if {![file readable $database]} {
  puts "FAIL database: $database not found"
  exit 1
}
puts "NOTE database: $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Planted faults
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
switch -- $fault {
  "" {}
  function_net {
    set function_net ""
    foreach inst [$block getInsts] {
      if {[cell_class [$inst getMaster]] eq "flop" && ![string match spare_* [$inst getName]]} {
        set function_net [[$inst findITerm D] getNet]
        break
      }
    }
    set nand [$block findInst spare_0_nand0]
    set pin [$nand findITerm A]
    set tie [$pin getNet]
    $nand setDoNotTouch 0
    $tie setDoNotTouch 0
    $pin disconnect
    $pin connect $function_net
    $nand setDoNotTouch 1
    $tie setDoNotTouch 1
    puts "NOTE fault: spare_0_nand0/A on [$function_net getName]"
  }
  missing_island {
    foreach inst [$block getInsts] {
      if {[string match spare_1_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        odb::dbInst_destroy $inst
      }
    }
    puts "NOTE fault: spare_1 removed"
  }
  split_tie {
    set low [[[$block findInst spare_0_tielo] findITerm L] getNet]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] spare_0_tielo2]
    $tie setLocation {*}[[$block findInst spare_0_tielo] getLocation]
    $tie setPlacementStatus FIRM
    set split [odb::dbNet_create $block spare_0_tie_lo2]
    [$tie findITerm L] connect $split
    $tie setDoNotTouch 1
    set nor [$block findInst spare_0_nor0]
    $nor setDoNotTouch 0
    $low setDoNotTouch 0
    [$nor findITerm A] disconnect
    [$nor findITerm A] connect $split
    $nor setDoNotTouch 1
    $low setDoNotTouch 1
    $split setDoNotTouch 1
    puts "NOTE fault: spare_0 tie-low split in two"
  }
  default {
    puts "FAIL fault: unknown fault $fault"
    exit 1
  }
}

source scripts/spare_rules.tcl

if {$failures} {
  puts "$failures spare checks failed"
  exit 1
}
puts "all spare checks passed"

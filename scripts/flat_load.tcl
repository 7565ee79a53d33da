# dm_top with its eight tiles as one flat design in sta, at the corner in
# CORNER (SS or FF), with the parasitics of each level and the SDC of MODE
source scripts/flat_kit.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}

suppress_msg 1212
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}

# The tile is linked as a module, never as its timing view
read_verilog [level_netlist dm_tile]
read_verilog [level_netlist dm_top]
link_design dm_top

set tiles {}
foreach cell [get_cells -filter "ref_name == dm_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  error "expected eight dm_tile instances, found [llength $tiles]"
}

# Top parasitics, then each copy of the tile under its instance
set parasitics "none"
set top_spef [level_spef dm_top $corner]
if {$top_spef ne ""} {
  read_spef $top_spef
  set tile_spef [level_spef dm_tile $corner]
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  set parasitics "$top_spef, $tile_spef"
}

# Once the tree is built, the SDC propagates the clocks as signoff does
# (clock_tree_built, from scripts/flat_kit.tcl). Before it, they stay ideal.
read_sdc constraints/dm_top.$mode.sdc
set clocks_propagated $clock_tree_built

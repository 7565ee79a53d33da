# Finishing stage
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reroute.tcl

read_db $build_dir/7_eco.odb
set block [ord::get_db_block]

# The placement blockages that keep later cells within reach of a spare
# island (flow/dm_top/spares.tcl) end here, so that the fill covers every row
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "placement blockages removed: [llength $blockages]"

# Every free site of every row gets a filler. The taps stay where they are.
filler_placement $fill_cells
check_placement -verbose
set free_sites [free_row_sites]
if {$free_sites} {
  error "$free_sites row sites are left without a cell"
}

global_connect
check_supplies
check_names
report_cells 6_final

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach inst [$block getInsts] {
  if {[cell_class [$inst getMaster]] eq "physical"} {
    dict set physical [[$inst getMaster] getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build_dir/6_final.v

# GDS: the kit's cell layouts, and a hardened block's own final GDS beside
# its abstract. A macro of the kit without a layout (the fake SRAMs) stays
# an empty cell.
set layouts [glob $platform_dir/gds/asap7sc7p5t_28_{[join $vt_flavors ,]}_220121a.gds]
foreach lef $block_lefs {
  lappend layouts [file dirname $lef]/6_final.gds
}
set empty {}
foreach lef $macro_lefs {
  lappend empty [file rootname [file tail $lef]]
}
set lefs [lmap lef [concat $tech_lef $cell_lefs $macro_lefs $block_lefs] {file normalize $lef}]
exec klayout -zz -r flow/common/stream.py -rd design=$top -rd def_file=$build_dir/6_final.def \
  -rd gds=$build_dir/6_final.gds -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] -rd layouts=[join $layouts] \
  -rd allow_empty=[expr {[llength $empty] ? "^([join $empty |])\$" : ""}] >@ stdout 2>@ stderr

# Parasitics for the views and the level above
extract_corners $build_dir/6_final.spef

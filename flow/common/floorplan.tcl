# Floorplan stage
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl

read_verilog $build_dir/1_synth.v
link_design $top
set_dont_use $dont_use
set block [ord::get_db_block]

source flow/common/scan_replace.tcl
read_sdc $sdc_file

# The outline is sized from this area, kept for the target check
report_cells 2_scan
odb::dbDoubleProperty_create $block scan_cell_area [logic_area]

# Outline, rows, tracks, pins and macros of the level
source flow/$level/floorplan.tcl

# Synthesis buffers go, repair_design buffers again after placement
remove_buffers

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The level's own grid where it has one, else the rails and the level's straps
if {[file exists flow/$level/power.tcl]} {
  source flow/$level/power.tcl
} else {
  source flow/common/power.tcl
}

check_macros
check_supplies
report_cells 2_floorplan
write_db $build_dir/2_floorplan.odb

# Placement stage
source flow/common/open.tcl
source flow/common/checks.tcl

read_db $build_dir/2_floorplan.odb
set_dont_use $dont_use
read_sdc $sdc_file
set_layers

global_placement -timing_driven -routability_driven -density $place_density
report_cells 3_global_place

# Spare islands, before the stitching so that their flops join the chains
source flow/common/spares.tcl
source flow/common/scan_stitch.tcl

# Electrical repair on the placed netlist. The wire estimate is built after
# the stitching and tie repair, which edit nets that it would otherwise hold
# stale (EST-0104 at the top).
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]
estimate_parasitics -placement
buffer_ports
repair_design
restore_spares

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
check_names
report_cells 3_place
report_timing_stage 3_place
write_db $build_dir/3_place.odb

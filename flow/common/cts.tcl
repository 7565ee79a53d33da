# Clock tree stage
source flow/common/open.tcl
source flow/common/checks.tcl

read_db $build_dir/3_place.odb
set_dont_use $dont_use
read_constraints
set_layers
estimate_parasitics -placement

# The level builds its tree here, with whatever it needs around it
source flow/$level/clock.tcl
report_clock_tree 4_tree

source flow/common/scan_reorder.tcl

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement
report_timing_stage 4_tree

repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
restore_spares
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_clock_tree 4_cts
report_cells 4_cts
report_timing_stage 4_cts
write_db $build_dir/4_cts.odb

# dm_top settings

set top dm_top
set rtl_files {rtl/dm_pkg.sv rtl/dm_top.sv}
set rtl_search rtl

# SRAMs of the kit, and the tile, hardened once and placed as a macro
set macro_lefs [list $platform_dir/lef/fakeram7_128x64.lef $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib]
set blackboxes {dm_tile}
set block_lefs {build/dm_tile/dm_tile.lef}
set block_libs {build/dm_tile/dm_tile_ss.lib}

# Synthesis
set clock_period 909

# Constraints: the flow times the functional mode
set sdc_file constraints/dm_top.func.sdc

# Floorplan
set power_pin_layer M9
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.60

# Scan chains: clock, first chain, count and the tiles that end them. Chains
# 0 to 7 each end with the two chains of one tile.
set scan_plan {
  {core_clk 0 8 {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}}
  {fab_clk 8 1 {}}
}
set sync_first_stages {*_sync.stage1*}

set threads 12

# Clock padding
#
# The targets are fixed rather than measured afresh, since the tiles' latest
# flops move by up to 14 ps between tree stages, and the mean arrival at the
# top's registers must stay where the integration notes give it. The core_clk
# targets are release 1.1's (527.0 and 510.2 ps) moved 1.0 ps later, which
# keeps the mean inside its goals with the spare islands placed. The chains
# stay BUFx4, since smaller chain cells move the mean out of the goals' 5 ps
# windows.
set pad_cell BUFx4_ASAP7_75t_L
set pad_fab_cell BUFx4_ASAP7_75t_L
set pad_tile_cell BUFx4_ASAP7_75t_L
set pad_end_cell BUFx6f_ASAP7_75t_L
set pad_step 26.0
set pad_fab_step 26.0
set pad_rounds {1 2 3}
set pad_targets {528.0 511.2 511.2}
set pad_fab_target 177.8
set pad_tile_stages 1

# Clock mean trim (flow/dm_top/clock_mean.tcl). The aim is the middle of
# the SS goal's upper half, and the FF floor lies 1.3 ps inside its goal.
set mean_trim_start 446.0
set mean_trim_aim 445.0
set mean_trim_ff_floor 267.5
set mean_trim_setup_floor 5.0
set mean_trim_hold_floor 2.0

# Register tree cells. BUFx6f is about as fast as BUFx12f at a leaf's load,
# for half its input capacitance and internal power.
set tree_root_buffer BUFx6f_ASAP7_75t_L
set tree_buffer BUFx6f_ASAP7_75t_L
set tree_leaf_buffer BUFx6f_ASAP7_75t_L
set tree_buffers {BUFx6f_ASAP7_75t_L}

# No dummy loads on the register trees. They cost power, and the padding
# evens out the branches to fixed targets anyway.
set tree_dummy_loads 0

# Clock gates hung on their region's feed instead of its register tree. The
# reorder's channel gate drives the top's deepest tree, which comes out too
# late when hung at the region's leaves.
set early_gates {u_reorder.u_write.u_channel_gate.u_icg}

# Repair sessions leave scan_en free (flow/common/open.tcl), and its paths
# then miss the functional period by hundreds of ps. They are set false for
# setup, since scan_en is a static test signal that sign-off never times
# this way. Their hold stays timed.
set free_port_setup_false {scan_en core_clk scan_en fab_clk}

# Hold repair takes the delay cell HB1xp67, which is smaller than BUFx2.
# The top's hold buffers are many enough that their area matters against
# the area goal.
set hold_cells {HB1xp67_ASAP7_75t_L}

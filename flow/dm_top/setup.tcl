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

# Scan chains: clock, first chain, chains, and the hardened blocks whose
# chains end them. Chains 0 to 7 each end with the two chains of one tile.
set scan_plan {
  {core_clk 0 8 {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}}
  {fab_clk 8 1 {}}
}
set sync_first_stages {*_sync.stage1*}

set threads 12

# Clock padding: the chains' cells, the delay of one stage (ps at SS on
# global routes) for the first round, and each round's target. The tiles
# get one stage ahead of their pins and the targets follow release 1.1's, so
# that the mean arrival at the top's registers stays where the integration
# notes give it. 1.1's tree stage padded to 527.0 ps in its first round, the
# tiles' latest flops after a stage of 26 ps, and to the tiles' latest flops
# measured again (510.2 ps) in the other two, and fab_clk to 177.8 ps.
# Measured afresh, the tiles' latest flops moved by up to 14 ps between tree
# stages of one placement. With 1.1's targets the first 1.2 top read its
# core_clk mean 4.4 ps early at FF and 0.6 ps late at SS, since its BUFx6f
# register trees gain more at FF than BUFx12f ones, so the core_clk targets
# were moved 1.5 ps later. Without the dummy loads the clean build of e74faec
# read 441.7 ps (SS) and 265.0 ps (FF), 1.2 ps under the FF goal. Built to the
# end from that placement, targets 3.0 ps later gave 445.1 and 266.6 ps,
# and 4.5 and 6.0 ps later broke the SS goal (450.3 and 449.6 ps), since each
# count is rounded to a whole stage (runs/power-recovery.rst, "Mean arrival
# after the clean build"), and 1.2 set the core_clk targets 4.5 ps after 1.1's.
# Release 1.3's tree stage, with the spare islands placed, read every
# register's mean 5.4 ps (SS) and 2.6 ps (FF) later than the 1.2 release
# build's tree stage on global routes, which would put the SS mean over its
# goal, so the core_clk targets are now 1.0 ps after 1.1's
# (runs/spare-cells.rst, Mean arrivals).
# Chain cells for core_clk's branches, fab_clk's branches and the tiles'
# stage, with the first round's delay for each clock. BUFx2 and HB1xp67
# chains took 0.10 and 0.19 mW less at the tree stage, but moved the core_clk
# mean later at SS and earlier at FF, out of the goals' 5 ps windows
# (runs/power-recovery.rst, section "Third attempt"), so all stay BUFx4.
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

# The ECO stage's last step (flow/dm_top/clock_mean.tcl): above an SS mean of
# mean_trim_start (ps), clock buffers of the top's own branches go from LVT
# to SLVT until the mean is at mean_trim_aim, the middle of the goal's upper
# half, while the FF mean stays at or above mean_trim_ff_floor, 1.3 ps inside
# its goal, and setup and hold slack stay above their floors (ps) or their
# values before the trim, whichever is lower
set mean_trim_start 446.0
set mean_trim_aim 445.0
set mean_trim_ff_floor 267.5
set mean_trim_setup_floor 5.0
set mean_trim_hold_floor 2.0

# Register tree cells, as in the tile: BUFx6f is about as fast as BUFx12f
# at a leaf's load, for half its input capacitance and internal power
set tree_root_buffer BUFx6f_ASAP7_75t_L
set tree_buffer BUFx6f_ASAP7_75t_L
set tree_leaf_buffer BUFx6f_ASAP7_75t_L
set tree_buffers {BUFx6f_ASAP7_75t_L}

# No dummy loads on the register trees. The builder adds them to even out
# the loads of its leaf buffers, but the padding then evens out the branches
# to fixed targets anyway. On the tree-stage database of this placement they
# took 0.049 mW in 127 cells; without them the top's own cells were
# estimated 0.065 mW lower and the mean arrivals 1 to 2 ps later at both
# corners (runs/power-recovery.rst, section "Third attempt").
set tree_dummy_loads 0

# Clock gates hung on their region's feed instead of its register tree. The
# reorder's channel gate drives the deepest tree of the top, whose flops came
# 63 ps after the tiles' latest flops when hung at the region's leaves.
set early_gates {u_reorder.u_write.u_channel_gate.u_icg}

# Repair sessions leave scan_en free (flow/common/open.tcl). Its own paths
# into the flops' SE pins and the tiles' scan_en pins then count from the
# port's budget at the core_clk mean arrival, through the scan enable tree,
# and miss the functional period by up to 300 ps (core_clk) and 400 ps (the
# 909 ps bound into fab_clk). Sign-off never times them: scan_en is held at 0
# in the functional mode and at 1 in the shift mode, and it is a static test
# signal. The flow sets them false for setup, so that neither the repairs
# nor the start of detailed routing judge them; their hold stays timed.
set free_port_setup_false {scan_en core_clk scan_en fab_clk}

# Hold repair takes the delay cell HB1xp67 (0.058 um2 against BUFx2's
# 0.073). About 2,400 hold buffers stand ahead of the top's port and tile
# registers, and their area spread between builds by more than the area
# goal's margin (runs/spare-cells.rst, Clean build of the third attempt).
set hold_cells {HB1xp67_ASAP7_75t_L}

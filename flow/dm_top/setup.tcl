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

# Repair sessions leave scan_en free (flow/common/open.tcl). Its own paths
# into the flops' SE pins and the tiles' scan_en pins then count from the
# port's budget at the core_clk mean arrival, through the scan enable tree,
# and miss the functional period by up to 300 ps (core_clk) and 400 ps (the
# 909 ps bound into fab_clk). Sign-off never times them: scan_en is held at 0
# in the functional mode and at 1 in the shift mode, and it is a static test
# signal. The flow sets them false for setup, so that neither the repairs
# nor the start of detailed routing judge them; their hold stays timed.
set free_port_setup_false {scan_en core_clk scan_en fab_clk}

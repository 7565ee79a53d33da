# dm_tile settings

set top dm_tile
set rtl_files {rtl/dm_pkg.sv rtl/dm_tile.sv}
set rtl_search rtl
set blackboxes {}

# Synthesis
set clock_period 909

# Constraints: the flow times the functional mode
set sdc_file constraints/dm_tile.func.sdc

# Floorplan: the outline follows from this utilization and the array frame
set core_utilization 0.60
set pin_layer M5
set power_pin_layer M5
set min_routing_layer M2
set max_routing_layer M5

# Placement
set place_density 0.70

# Clock tree cells. The builder takes the root buffer for the root and the
# leaves of every gated tree and for its delay chains, so that one cell sets
# most of the tree. BUFx6f is about as fast as BUFx12f at a leaf's load, with
# half its input capacitance and internal power.
set tree_root_buffer BUFx6f_ASAP7_75t_L
set tree_buffer BUFx6f_ASAP7_75t_L
set tree_leaf_buffer BUFx6f_ASAP7_75t_L
set tree_buffers {BUFx6f_ASAP7_75t_L}

# Delay of one such buffer behind a spare clock gate, at SS on placement
# parasitics (ps)
set spare_buffer_step 17.0

# Scan chains: clock, first chain, chains
set scan_plan {{core_clk 0 2}}
set sync_first_stages {}

set threads 8

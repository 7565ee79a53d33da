# dm_top, functional mode (times in ps, loads in fF)

create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Payload input, west edge
set_input_delay {*}$core -max 364 [get_ports {in_valid in_data*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$core -max 364 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Amplitude output, east edge
set_output_delay {*}$core -max 455 [get_ports {out_valid out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$core -max 455 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# AHB-Lite, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# HRESETn is released synchronously to fab_clk: 30% of the period
set_input_delay {*}$fabric -max 750 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fab_rst_n]

# Scan ports at 30% of the period. Chain 8 holds the fab_clk flops.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 273 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 273 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# core_rst_n is asserted at any time and released through the reset
# synchronizer, so its paths are bounded by one core period from the pin and
# carry no hold check. The zero input delay only marks the port as timed. It
# counts from the clock's source edge, not from the mean arrival, so that the
# bound starts at the pin: the paths from the pin to in_ready and out_valid
# then keep those ports' budgets within the core period (909 - 364 and
# 909 - 455 ps from the pin), where an input delay at the mean arrival would
# have added the tree's latency to them.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fab_clk and core_clk are asynchronous. Every path between them goes through
# a two-flop synchronizer, the request and acknowledge handshake or the
# composition table, so one core period bounds each and hold does not apply.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The same for the paths from core_clk into the fabric domain
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

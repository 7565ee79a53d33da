# dm_tile, functional mode (times in ps, loads in fF)

create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Broadcast, reset and preload inputs. Each comes from a distribution register
# in the top's channel, and the top takes half the period to the tile's pin.
set channel_inputs [get_ports {rst_n adv bc_recip* bc_start ld_valid ld_addr* ld_data*}]
set_input_delay {*}$core -max 455 $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs

# Amplitude words to the channel registers, again half the period each side
set_output_delay {*}$core -max 455 [get_ports amp_*]
set_output_delay {*}$core -min 0 [get_ports amp_*]

# Scan ports at 30% of the period
set_input_delay {*}$core -max 273 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 273 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

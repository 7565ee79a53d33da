# dm_tile outline, pins and power straps. The outline is derived in the
# floorplan document from the cell area after scan replacement.

set die_width 58.752
set die_height 95.580

# The core stops 1.08 um short of the north edge, so that the M5 straps end
# below the signal pins.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.540 0.540 [expr {$die_width - 0.540}] [expr {$die_height - 1.080}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signal pins on the north edge, which faces the central channel. Inputs take
# the west half toward the feeder, outputs the east half toward the reorder,
# and the clock sits in the middle.
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $middle $die_height] \
  -pin_size {0.024 0.200} -force_to_die_boundary
place_pin_row {scan_in* scan_en rst_n ld_valid ld_addr* ld_data* adv bc_start bc_recip*} \
  north 2.0 [expr {$middle - 2.0}] $pin_layer
place_pin_row {amp_valid amp_tag* amp_data* scan_out*} \
  north [expr {$middle + 2.0}] [expr {$die_width - 2.0}] $pin_layer

# Power straps on M5, which are also the power pins
set power_straps {
  {M5 0.120 0.072 5.400 2.700 M2}
}

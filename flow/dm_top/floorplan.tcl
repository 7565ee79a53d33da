# dm_top outline, macros and pins. The frame around the tile array is
# derived in the floorplan document.

set tile [[ord::get_db] findMaster dm_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set margin [dict get $array_frame margin]
set side_column [dict get $array_frame side_column]
set column_channel [dict get $array_frame column_channel]
set central_channel [dict get $array_frame central_channel]
set die_width [expr {2 * $margin + 2 * $side_column + 4 * $tile_width + 3 * $column_channel}]
set die_height [expr {2 * $margin + 2 * $tile_height + $central_channel}]

# The core keeps two rows from the die edge, where the outer rails could not
# be joined to the grid
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Tiles in two rows of four, tile k in column k mod 4. The lower row is R0
# and the upper row MX, so that every tile's pins face the central channel.
# The 0.432 um steps of the frame keep each copy's M5 pins on the top's tracks.
set channel_bottom [expr {$margin + $tile_height}]
set channel_top [expr {$channel_bottom + $central_channel}]
foreach cell [get_cells -filter "ref_name == dm_tile" *] {
  set name [get_full_name $cell]
  regexp {(\d+)$} $name -> index
  set x [expr {$margin + $side_column + ($index % 4) * ($tile_width + $column_channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $margin] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $channel_top] -orientation MX
  }
}

# SRAMs flank the mouths of the central channel, flush with the die edge:
# the feeder's on the west side (MY), the reorder's on the east side (R0), so
# that their pins face the logic they serve. The composition table sits below
# the feeder, toward the AHB-Lite slave in the south-west corner. Heights are
# on a 2.16 um step, common to the rows and the M4 tracks of the SRAM pins.
proc on_step {value} {
  return [expr {2.16 * floor($value / 2.16)}]
}
set sram [[ord::get_db] findMaster fakeram7_128x64]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set below_channel [on_step [expr {$channel_bottom - $sram_height - 1.08}]]
set above_channel [expr {[on_step $channel_top] + 2.16}]

place_macro -macro_name u_feeder.u_even_sram.u_macro -location [list $margin $below_channel] -orientation MY
place_macro -macro_name u_feeder.u_odd_sram.u_macro -location [list $margin $above_channel] -orientation MY
place_macro -macro_name u_regs.u_table.u_macro -location [list $margin [on_step 30.0]] -orientation MY
set east_x [expr {$die_width - $margin - $sram_width}]
place_macro -macro_name u_reorder.u_sram0.u_macro -location [list $east_x $below_channel] -orientation R0
place_macro -macro_name u_reorder.u_sram1.u_macro -location [list $east_x $above_channel] -orientation R0

# Pins: clock and core reset at the south-west corner, then the fabric clock
# and AHB-Lite on the south edge under the west column, the payload input on
# the west edge north of the feeder, the amplitude output on the east edge
# south of the reorder, and scan on the south edge under the east column.
place_pin_row {core_clk core_rst_n} south 1.0 2.0 M5
place_pin_row {fab_clk fab_rst_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* \
  ahb_hprot* ahb_haddr* ahb_hready ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*} \
  south 4.0 [expr {$side_column - 2.0}] M5
place_pin_row {in_valid in_data* in_ready} west \
  [expr {$above_channel + $sram_height + 8.0}] [expr {$die_height - 8.0}] M4
place_pin_row {out_ready out_valid out_data*} east 20.0 [expr {$below_channel - 8.0}] M4
place_pin_row {scan_en scan_in* scan_out*} south \
  [expr {$die_width - $side_column + 2.0}] [expr {$die_width - 2.0}] M5

# dm_top power grid: M1 rails to the M8 and M9 mesh under the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins $power_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Straps: layer, width, spacing, pitch, offset, the layer they join, and the
# cut pitch of that join. pdngen's own via arrays put the V6 cuts 34 nm
# apart and the V8 cuts too close for the GDS, so those two joins get a
# cut pitch of their own.
set power_straps {
  {M5 0.120 0.072 5.400 2.700 M2 {}}
  {M6 0.288 0.096 5.400 0.513 M5 {}}
  {M7 0.544 0.096 5.400 2.000 M6 {0.078 0.078}}
  {M8 1.600 1.000 5.400 2.000 M7 {}}
  {M9 1.600 1.000 5.400 2.000 M8 {0.114 0.114}}
}
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset below cut_pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
  set connect [list -grid core -layers [list $below $layer]]
  if {[llength $cut_pitch]} {
    lappend connect -cut_pitch $cut_pitch
  }
  add_pdn_connect {*}$connect
}

# Macro grids. The core straps keep only half a halo from a macro, so that
# they still reach the first rail beyond its row halo, which a full halo
# leaves unfed in the central channel.
set pdn_halo [expr {$macro_halo / 2}]
set halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]

# SRAMs: their M4 supply bars are resistive, so M5 straps every 1.08 um cross
# them and join the M6 straps above
define_pdn_grid -macro -cells {fakeram7_128x64 fakeregfile_64x64} -name sram \
  -voltage_domains Core -halo $halo
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tiles: their M5 straps are the power pins, joined from the M6 straps
define_pdn_grid -macro -cells dm_tile -name tile -voltage_domains Core -halo $halo
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

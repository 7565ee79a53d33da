# Power grid: M1 and M2 rails under the cell rows, the level's straps above
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins $power_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Straps: layer, width, spacing, pitch, offset, and the layer they join
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset below
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers [list $below $layer]
}

# Macro grids: the cells, and the layer pairs that join their supply pins
# to the straps above
foreach grid $macro_grids {
  lassign $grid cells connects
  set name [lindex $cells 0]
  define_pdn_grid -macro -cells $cells -name $name -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  foreach pair $connects {
    add_pdn_connect -grid $name -layers $pair
  }
}

pdngen

# Pins of a port group, spread evenly along part of one die edge in the
# order of the patterns, buses from bit 0
proc place_pin_row {patterns edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]

  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }

  set step [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0}]
  set position $from
  foreach name $names {
    switch $edge {
      north { set location [list $position $height] ; set size {0.024 0.200} }
      south { set location [list $position 0] ; set size {0.024 0.200} }
      west { set location [list 0 $position] ; set size {0.200 0.024} }
      east { set location [list $width $position] ; set size {0.200 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Extraction and repair rounds on a routed database, shared by the routing
# and ECO stages

# Parasitics from the kit's extraction rules, read for every loaded corner.
# The kit has one set of rules, so each corner gets the same SPEF.
proc extract_corners {spef} {
  global corners
  set database [file rootname $spef]_extract.odb
  write_db $database
  exec env DATABASE=$database SPEF=$spef \
    openroad -no_init -no_splash -exit flow/common/extract.tcl >@ stdout 2>@ stderr
  file delete $database
  if {[llength $corners] > 1} {
    foreach name $corners {
      read_spef -corner $name $spef
    }
  } else {
    read_spef $spef
  }
}

# Each net's pins with their cells' masters and places, to find the nets
# that a repair has touched
proc pin_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# One round: the repairs given as commands, legal placement of the new and
# resized cells only, and new wires for every net whose pins changed or moved
proc repair_round {repairs route_args} {
  set block [ord::get_db_block]
  set before [pin_signatures]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  foreach command $repairs {
    {*}$command
  }
  restore_spares

  # Cells that kept their master stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  dict for {name pins} [pin_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "repair round: $changed nets to route again"

  global_route -end_incremental
  detailed_route {*}$route_args
}

# Markers that the detailed router left in its report
proc route_violations {file} {
  set count 0
  if {[file exists $file]} {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type*" $line]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

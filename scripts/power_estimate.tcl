# Power of a stage's database at the sign-off workload's activity, by clock
# network part. Sign-off's own power check gives the figures of record; this
# estimate judges a change at the tree stage or at global route.
#
#   LEVEL=dm_tile DB=build/dm_tile/4_cts.odb ACTIVITY=.../activity/activity.tcl \
#     openroad -no_init -no_splash -exit scripts/power_estimate.tcl
#
# SPEF gives parasitics; without it they come from placement, or from the
# global routes where the database has guides (ROUTED=1). INSTANCES names
# sign-off's power/instances.tsv, whose figures are then split instead.
set ::env(CORNER) TT
source flow/common/open.tcl
source flow/common/checks.tcl

foreach name {DB ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "power_estimate: $name is not set or names no file"
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The workload's pin activities, where the pin still exists. The file also
# applies them itself, which fails quietly for pins that are gone.
namespace eval ::so {}
source $::env(ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "annotated pins: $annotated"

# Spare islands and the buffers behind their gates stand still in the
# functional mode, as the workload finds on the final netlist: the gate is
# shut and every other input tied. Their pins have no workload activity yet,
# and the defaults would have them toggle.
set block [ord::get_db_block]
set spare_cells [dict create]
proc behind_gate {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [cell_class [$inst getMaster]] eq "buffer"} {
      dict set ::spare_cells [$inst getName] 1
      behind_gate [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spare_cells [$inst getName] 1
    if {[cell_class [$inst getMaster]] eq "icg"} {
      behind_gate [[$inst findITerm GCLK] getNet]
    }
  }
}
foreach name [dict keys $spare_cells] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "internal" && !([string match spare_*_icg $name]
        && [get_property $pin lib_pin_name] eq "CLK")} {
      sta::set_power_pin_activity $pin 0 [expr {[string match *_tiehi* $name] ? 1.0 : 0.0}]
    }
  }
}
puts "spare cells held still: [dict size $spare_cells]"

# Clock network parts
proc clock_part {inst} {
  set name [$inst getName]
  set class [cell_class [$inst getMaster]]
  if {[dict exists $::spare_cells $name]} {
    return spares
  }
  if {$class eq "icg"} {
    return clock_gates
  }
  if {$class eq "flop"} {
    return registers
  }
  if {$class eq "macro"} {
    return macros
  }
  if {[string match clkload* $name]} {
    return dummy_loads
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    return other
  }
  if {[regexp {^(delaybuf|clock_delay)} $name]} {
    return delay_buffers
  }
  return tree_buffers
}

# Sign-off's instance table, where given, instead of this session's figures
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  set handle [open $::env(INSTANCES)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set table_power($name) $total
  }
  close $handle
}

set totals [dict create]
set counts [dict create]
set flops {}
foreach sta_inst [sta::network_leaf_instances] {
  if {[$sta_inst liberty_cell] eq "NULL"} {
    continue
  }
  set part [clock_part [sta::sta_to_db_inst $sta_inst]]
  if {$part eq "registers"} {
    lappend flops $sta_inst
  }
  set name [string map {\\ {}} [get_full_name $sta_inst]]
  if {[info exists table_power]} {
    if {![info exists table_power($name)]} {
      error "power_estimate: $name is not in $::env(INSTANCES)"
    }
    set power $table_power($name)
  } else {
    set power [::tcl::mathop::+ {*}[lrange [sta::instance_power $sta_inst [sta::cmd_scene]] 0 2]]
  }
  dict incr counts $part
  if {![dict exists $totals $part]} {
    dict set totals $part 0.0
  }
  dict set totals $part [expr {[dict get $totals $part] + $power}]
}

# Registers again with their data held: what is left is their clock pins'.
# The duties are read before any activity is set, since each read after a
# change propagates the activities again.
set held_pins {}
foreach sta_inst $flops {
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] ne "internal" && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend held_pins $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $held_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
set held 0.0
foreach sta_inst $flops {
  set power [sta::instance_power $sta_inst [sta::cmd_scene]]
  set held [expr {$held + [::tcl::mathop::+ {*}[lrange $power 0 2]]}]
}
set total 0.0
foreach part [dict keys $totals] {
  set total [expr {$total + [dict get $totals $part]}]
}
dict set totals total $total
dict set totals register_clock_pins $held

foreach part {tree_buffers delay_buffers dummy_loads clock_gates registers register_clock_pins spares macros other total} {
  set count [expr {[dict exists $counts $part] ? [dict get $counts $part] : 0}]
  set total [expr {[dict exists $totals $part] ? [dict get $totals $part] : 0.0}]
  puts [format "FIGURE %-20s %6d cells %8.4f mW" $part $count [expr {$total * 1e3}]]
}

# Kit views for an openroad session, at the slow corner unless CORNER says otherwise
source flow/common/setup.tcl

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
# Each pin snaps half its length inward, which is expected
suppress_message PPL 70

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}

# Liberty of a corner. A hardened block's views are named after their
# corner (NAME_ss.lib), and a macro with one view serves every corner.
proc corner_libs {corner} {
  global macro_libs block_libs
  set suffix _[string tolower $corner].lib
  set blocks [lmap lib $block_libs {regsub {_ss\.lib$} $lib $suffix}]
  return [concat [liberty_files $corner] $macro_libs $blocks]
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [corner_libs $name] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# A constraint that matches nothing is an error, not a warning
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
  if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
    error "STA-$id $message"
  }
  sta::sta_warn_only $id $message
}

# Layer RC and routing layers. The platform estimates clock wires at 51
# ohm/um, while the tree is routed on M4 and M5 (19 to 20 ohm/um), so the
# clock estimate takes the layer instead.
proc set_layers {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer clock_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

# The level's constraints. Once a stage sets ::clock_tree_built, the clocks
# are propagated and the port budgets follow the tree.
set ::clock_tree_built 0
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Repair sessions lift the case analysis on the level's shift enable, so
# that the shift paths between flops on different clock leaves get their
# hold repair too (at the functional period, which is harder than shift for
# setup and equal for hold)
proc free_scan_enable {} {
  foreach port $::repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
  # Setup paths of a freed port that sign-off never times, where the level
  # lists them as port and capturing clock (flow/LEVEL/setup.tcl)
  if {[info exists ::free_port_setup_false]} {
    foreach {port clock} $::free_port_setup_false {
      set_false_path -setup -from [get_ports $port] -to [get_clocks $clock]
    }
  }
}

# Hold repair. A level may free delay cells for it alone (hold_cells), which
# stay barred from every other repair.
proc repair_hold {args} {
  if {[llength $::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold {*}$args
  if {[llength $::hold_cells]} {
    set_dont_use $::hold_cells
  }
}

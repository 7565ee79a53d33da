# Clock leaf splitting
#
# Leaf nets with loads far from their driver break sign-off's 60 ps clock
# slew at TT once routed, so each group of far loads gets a BUFx12f of its
# own. The nets are picked at the first loaded corner (SS), where a bound of
# 60 ps takes them with margin. Far loads lie more than radius_um from the
# driver and are grouped when within radius_um of each other.
proc split_clock_leaves {max_slew_ps radius_um} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $max_slew_ps} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {[$iterm isOutputSignal]} {
        set driver $place
        set driver_inst [$iterm getInst]
      } else {
        lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] {*}$place]
      }
    }
    lassign $driver dx dy
    set far {}
    foreach load $loads {
      lassign $load inst pin x y
      if {abs($x - $dx) + abs($y - $dy) > $radius_um} {
        lappend far $load
      }
    }
    # Groups by single linkage within the radius
    set groups {}
    foreach load $far {
      lassign $load inst pin x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach member $group {
          lassign $member - - mx my
          if {abs($x - $mx) + abs($y - $my) <= $radius_um} {
            set near 1
          }
        }
        if {$near} {
          set joined [concat $joined $group]
        } else {
          lappend rest $group
        }
      }
      set groups [concat $rest [list [concat $joined [list $load]]]]
    }
    foreach group $groups {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach member $group {
        lassign $member inst pin x y
        lappend pins [get_pins [$inst getName]/$pin]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      set location [list [expr {$sx / $n}] [expr {$sy / $n}]]
      set buffer clock_split_$count
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
      puts [format "clock split: %s, %d loads from %.1f um away to %s at (%.1f, %.1f)" \
        $name $n [expr {abs([lindex $location 0] - $dx) + abs([lindex $location 1] - $dy)}] \
        $buffer {*}$location]
      incr count
    }
    # A BUFx4 delay buffer left driving the wire to a split buffer still
    # slows its near flop, so it becomes a BUFx12f
    set master [[$driver_inst getMaster] getName]
    if {[llength $groups] && [string match BUFx4_* $master]} {
      replace_cell [$driver_inst getName] BUFx12f_ASAP7_75t_L
      puts "clock split: [$driver_inst getName] from $master to BUFx12f_ASAP7_75t_L"
    }
  }
  puts "clock split: $count buffers on [llength $nets] nets"
}

# Flat hold view
#
# The tiles' views read some hold paths more kindly than the flat netlists
# do, so this stage judges hold as flat timing does. A view's clock-to-output
# arc carries the tile's late derate (1.05), so the tiles get an early derate
# of 0.95 x 0.95 / 1.05. The flat mean register arrival, taken over the
# tiles' flops too, lies up to about 19 ps earlier, so the core_clk inputs'
# minimum delay counts from 20 ps earlier at both corners. Both are set after
# every reading of the SDC in this stage only, and the finish stage and
# sign-off read the SDC as it is.
set flat_tile_early_derate [expr {0.95 * 0.95 / 1.05}]
set flat_input_early_ps 20
set flat_core_inputs {in_valid in_data* out_ready scan_en scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
proc flat_hold_view {} {
  global flat_tile_early_derate flat_input_early_ps flat_core_inputs
  set tiles [get_cells -filter "ref_name == dm_tile" *]
  if {[llength $tiles] != 8} {
    error "flat hold: expected eight dm_tile instances, found [llength $tiles]"
  }
  set ports [get_ports $flat_core_inputs]
  if {[llength $ports] != 43} {
    error "flat hold: expected 43 core_clk inputs, found [llength $ports]"
  }
  # The reference register as the SDC chose it, before the tiles' derate
  set_input_delay {*}[at_mean_arrival core_clk] -min -$flat_input_early_ps $ports
  set_timing_derate -early -cell_delay $flat_tile_early_derate $tiles
}
rename read_constraints read_constraints_sdc
proc read_constraints {} {
  read_constraints_sdc
  flat_hold_view
}
flat_hold_view

# Hold buffers keep 30 ps of setup slack, since setup on the port registers
# falls once they are routed. Setup is repaired after them.
set eco_hold_setup_margin 30

# The rounds repair hold with BUFx2, not HB1xp67, since HB1xp67 hold buffers
# cost setup on the port registers once routed. Setup is repaired by sizing
# and Vt swaps only, as repair_timing crashes in its buffering moves on this
# database.
#
# repair_design works on the global routes' estimate, which reads long nets
# (the broadcast to the eight tiles) short of their routed slew, so it keeps
# a margin of 20% of the limits.
set eco_rounds 2
set eco_repairs [list \
  [list split_clock_leaves 60.0 10.0] \
  [list repair_design -slew_margin 20 -cap_margin 20] \
  [list repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_hold_setup_margin] \
  [list repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal]]

# Detailed routing
#
# An incremental detailed route on the routed top stops with DRT-1231 (a pin
# without an access point) on pins the round never touched. Each route
# therefore destroys the wires of every net and keeps the guides, so that it
# is a whole route like the route stage's. Should DRT-1231 still stop it, the
# wires of the named pins' cells are destroyed and the router runs again, at
# most three times.
proc destroy_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "detailed route: wires of $destroyed nets destroyed, guides kept"
}

rename detailed_route detailed_route_stock
proc detailed_route {args} {
  global build_dir
  set block [ord::get_db_block]
  destroy_wires
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route_stock {*}$args} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt > 3} {
      error $message
    }
    set pins {}
    foreach line [split [exec grep -a DRT-1231 $build_dir/logs/7_eco.log] \n] {
      if {[regexp {Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    set destroyed 0
    foreach pin [lsort -unique $pins] {
      regexp {^(.*)/[^/]+$} $pin -> name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "no instance $name for the DRT-1231 pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    puts "detailed route: DRT-1231 on [llength [lsort -unique $pins]] pins, wires of $destroyed nets destroyed, attempt [expr {$attempt + 1}]"
  }
}

# Clock trim on the extracted parasitics. A branch whose latest sink still
# lies a delay buffer or more below the tree stage's target gets one more
# chain, in a round of its own ahead of the repairs.
source flow/dm_top/clock_pad.tcl
set delay_prefix clock_trim
set delay_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_trim*]]
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay\d+$} [$inst getName]]} {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/Y] arrival_max_rise] -
      [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    incr count
  }
}
set step [expr {$count ? $sum / $count : $pad_step}]

# Flat skew estimate
#
# A tile's earliest flop is taken from the view's shortest clock tree path,
# without its 5% early derate. A trim costs a whole detailed route of the
# top, so it is made only when the estimate exceeds 80 ps, which leaves 20 ps
# of the 100 ps limit for the estimate's error.
proc flop_arrivals {net arrivals} {
  lassign [tree_loads $net] cells sinks
  set values {}
  foreach sink $sinks {
    if {[dict exists $arrivals [sink_name $sink]] && ![[[$sink getInst] getMaster] isBlock]} {
      lappend values [dict get $arrivals [sink_name $sink]]
    }
  }
  foreach inst $cells {
    lappend values {*}[flop_arrivals [tree_output $inst] $arrivals]
  }
  return $values
}
set arrivals [sink_arrivals]
set top_flops [flop_arrivals $core_net $arrivals]
set pins [tile_pin_arrivals]
set tile_first [expr {[clock_tree_path $tile_liberty min] / 0.95 + $tile_pin_slew_delay}]
set latest [expr {max([tcl::mathfunc::max {*}$top_flops], [tcl::mathfunc::max {*}$pins] + $tile_late)}]
set earliest [expr {min([tcl::mathfunc::min {*}$top_flops], [tcl::mathfunc::min {*}$pins] + $tile_first)}]
set skew_estimate [expr {$latest - $earliest}]

set pad_dry 1
set pad_needed 0
pad_clocks "clock trim check" $step 0
set pad_dry 0
set trim_report [open $report_dir/7_eco_clock.rpt w]
puts $trim_report [format "flat skew estimate %.1f ps (%.1f to %.1f ps, top flops %.1f to %.1f ps, tiles from %.1f ps)" \
  $skew_estimate $earliest $latest [tcl::mathfunc::min {*}$top_flops] [tcl::mathfunc::max {*}$top_flops] \
  [expr {[tcl::mathfunc::min {*}$pins] + $tile_first}]]
puts $trim_report [format "delay buffer %.1f ps over %d tree-stage buffers; %d buffers below the target" \
  $step $count $pad_needed]
if {$pad_needed && $skew_estimate > 80.0} {
  repair_round [list [list pad_clocks "clock trim" $step 0]] $route_args
  extract_corners $spef
  read_constraints
  free_scan_enable
  report_clock_sinks "after the clock trim" [sink_arrivals]
  puts $trim_report "trimmed: $delay_count buffers"
} else {
  puts $trim_report "no trim: the estimate is within 80 ps"
}
close $trim_report

# Mean clock arrival on the final wires
source flow/dm_top/clock_mean.tcl

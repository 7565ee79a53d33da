# dm_top ECO: a clock trim check, then up to two rounds of clock leaf
# splitting, slew and capacitance repair, hold repair and setup repair, each
# with a detailed route and judged on fresh parasitics, and last the core_clk
# mean set on the final wires.
#
# Sign-off holds clock pins to a slew of 60 ps at TT. The routed top broke it
# at 24 register clock pins (up to 81.5 ps), on three leaf nets whose far
# loads lay 15 to 30 um from their driver: the feeder's input registers, the
# AHB request word and the reorder's read capture, whose delay buffer
# (BUFx4) also drives an SRAM. The round first gives each such group of far
# loads a buffer of its own. The nets are found at SS, where those pins read
# 73 to 117 ps: a bound of 60 ps there takes them with margin, and one more
# net (the core reset synchronizer's, at 60.0 ps). With the split alone, the
# delay buffer kept the near flop at 68.2 ps (TT), since it still drove the
# 15 um of wire to the new buffer; such a driver is now raised to a BUFx12f.

# Clock leaf nets whose register clock pins see more than max_slew_ps at the
# first loaded corner get a buffer for each group of their far loads: loads
# more than radius_um from the driver, grouped when within radius_um of each
# other, each group driven from a BUFx12f at its centre.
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
    # A delay buffer (BUFx4) that now drives a long wire to a split buffer
    # becomes a BUFx12f like the rest of the tree
    set master [[$driver_inst getMaster] getName]
    if {[llength $groups] && [string match BUFx4_* $master]} {
      replace_cell [$driver_inst getName] BUFx12f_ASAP7_75t_L
      puts "clock split: [$driver_inst getName] from $master to BUFx12f_ASAP7_75t_L"
    }
  }
  puts "clock split: $count buffers on [llength $nets] nets"
}

# Flat hold. This stage times the top with the tiles' views, and the
# project's flat timing of both levels' netlists and parasitics
# (scripts/flat_timing.tcl, SOURCE=final, commit 3bec969) found two kinds of
# hold path that the views read better than the flat netlists do:
# - A tile view gives each clock-to-output arc one value, written with the
#   tile's late derate (1.05), and the top's SDC derates that arc by 0.95
#   for hold; the flat netlist launches the same path with the early derate
#   alone. From u_tile6's clock pin to its amp_data[20] pin, the arc read
#   172.3 ps through the FF view and 158.8 ps flat, so the path to the
#   reorder's event register read hold +10.4 ps with the views and -3.0 ps
#   flat (13 such endpoints failed at FF). The repair times the tiles' arcs
#   with an early derate of 0.95 x 0.95 / 1.05 (155.9 ps on that arc).
# - Port budgets count from the mean register clock arrival ('signoff help
#   timing'), which the flat netlist takes over the tiles' 33,456 flops as
#   well as the top's 2,464. The mean read 422.3 ps at SS and 267.0 ps at FF
#   flat, against 441.7 ps and 270.5 ps with the views, so an input's
#   minimum delay starts up to 19.3 ps earlier in flat timing: the feeder's
#   input registers read hold +10.1 ps with the views and -9.4 ps flat at
#   SS. The repair counts the minimum delay of the core_clk inputs from
#   20 ps earlier. One value serves both corners, so the inputs are repaired
#   for 16.6 ps more than the flat mean asks at FF.
# Both stand for this stage only, after every reading of the SDC, so that
# its repairs and its report (reports/7_eco.rpt) judge hold as flat timing
# does. The finish stage and the sign-off run read the SDC as it is.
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

# Hold buffers keep this much setup slack (ps), and setup is repaired after
# them. With neither, the 1.2 top's round put four hold buffers on
# out_ready's fanout for a hold miss of 13.4 ps at FF, and setup at SS fell
# from +65.6 ps to -24.6 ps once the buffers were placed and routed.
set eco_hold_setup_margin 30

# The rounds repair hold with the stock buffers, not with the tree and route
# stages' delay cell. With HB1xp67 here, the first round's 288 hold buffers
# left setup at -32.0 ps on out_ready's port register once routed, and the
# second round's setup repair then stopped with signal 11.
#
# Setup is repaired by sizing and Vt swaps alone. With BUFx2 hold buffers the
# second round found one endpoint at -2.1 ps (the skid buffer's entry count),
# and repair_timing stopped with signal 11 right after RSZ-0075
# (makeBufferedNet failed) in its buffering move.

# repair_design works on the global routes' estimate, and the first round
# at 0 margin left the broadcast reciprocal's bit 15 (an INVx2 driving the
# eight tiles along the 200 um channel) at 337.7 ps against the 320 ps limit
# once routed. It repairs with a margin of 20% of the limits.
set eco_rounds 2
set eco_repairs [list \
  [list split_clock_leaves 60.0 10.0] \
  [list repair_design -slew_margin 20 -cap_margin 20] \
  [list repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_hold_setup_margin] \
  [list repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal]]

# Detailed routing on the routed top stopped with DRT-1231 (a pin without an
# access point) on nets that the round did not touch: on two flops' D pins
# in the first clean build's clock trim, and in the clean build of commit
# 4488be7 three times in a row, each time on other flops' pins (an SE pin,
# then two D pins), some 30 minutes into each attempt, after the wires of the
# named pins' nets had been destroyed. Destroying the wires of the nets of
# every cell beside the new ones (commit a5e47db) did not reach the first of
# those pins, which stopped the route again at the same place. The router
# finds access points among the wires already there, so the stage now
# destroys the wires of every net and keeps the global routes' guides: the
# detailed route is then a whole one, like the route stage's (about 35
# minutes at 12 threads). Should DRT-1231 still stop it, the wires of every
# net on the named pins' cells are destroyed and the router runs again, at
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

# Clock trim on the extracted parasitics. The tree stage padded the top's
# branches on global routes; a branch whose latest sink still lies a delay
# buffer or more below the target gets one more chain here, in a round of
# its own ahead of the repairs.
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

# The flat skew is estimated from the top's flops and the tiles' pins. A
# tile's earliest flop is taken from the view's shortest clock tree path,
# without its 5% early derate, plus the same allowance for the clock edge as
# its latest. A trim costs a detailed route of the whole top (over 40 minutes
# in the first clean build), so it is made only when the estimate exceeds
# 80 ps, which leaves 20 ps of the 100 ps limit for the estimate's error.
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

# The mean clock arrival, set on the final wires after the last round
# (flow/dm_top/clock_mean.tcl)
source flow/dm_top/clock_mean.tcl

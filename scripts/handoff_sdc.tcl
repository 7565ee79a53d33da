# Stand-alone hand-off SDC of a level for one mode and corner
source flow/common/setup.tcl
source scripts/clock_gate_liberty.tcl

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set run_dir $handoff_dir/run
set suffix [string tolower $corner]
set name $top.$mode.$suffix

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# Kit cells and macros at the corner, and a hardened block's view of it
set blocks [lmap lib $block_libs {regsub {_ss\.lib$} $lib _$suffix.lib}]
foreach lib [concat [liberty_files $corner] $macro_libs $blocks] {
  read_liberty [open_clock_gates $lib $run_dir/kit]
}
read_db $build_dir/6_final.odb
read_spef $handoff_dir/$top.$suffix.spef

# The project's constraints, read as the sign-off run reads them, with the
# clocks propagated
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]

# The slacks that the load test must find again with the written constraints
source scripts/handoff_slacks.tcl
set handle [open $run_dir/$name.endpoints w]
foreach line [handoff_slacks] {
  puts $handle $line
}
close $handle

write_sdc -no_timestamp -digits 4 $run_dir/$name.written.sdc

# A port delay with a reference pin counts from that register's clock
# arrival, the late one for -max and the early one for -min. Written out as
# a number, the arrival is added to an input delay and taken from an output
# delay.
set references {}

proc reference_arrival {pin_name side} {
  set pins [get_pins $pin_name]
  if {[llength $pins] != 1} {
    error "reference pin $pin_name matches [llength $pins] pins"
  }
  set arrival [get_property $pins arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "no $side clock arrival at the reference pin $pin_name"
  }
  return $arrival
}

# Each port's delay clocks, and the reference arrivals taken into the delays
# of each converted port (port -> side -> arrival)
set port_clocks {}
set converted {}

proc numeric_delay {line} {
  global references port_clocks converted
  if {![regexp {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*)$} $line -> command value rest]} {
    error "unexpected port delay: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock] ||
      ![regexp {\[get_ports \{([^\}]+)\}\]$} $rest -> ports]} {
    error "port delay without a clock or a port list: $line"
  }
  foreach port $ports {
    dict lappend port_clocks $port $clock
  }
  if {![regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
    return [list $line]
  }
  if {[regexp -- {-clock_fall|_latency_included} $rest]} {
    error "a reference pin with $rest is not converted: $line"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp -- " -${side}( |\$)" $rest]} {
      lappend sides $side
    }
  }

  # Without -max or -min the delay stands for both, so it is split in two
  set split [expr {![llength $sides]}]
  if {$split} {
    set sides {max min}
    if {![regexp { -add_delay( |$)} $rest]} {
      set before "$before -add_delay"
    }
  }

  set lines {}
  foreach side $sides {
    set arrival [reference_arrival $pin $side]
    dict set references [list $clock $pin] $side $arrival
    foreach port $ports {
      dict set converted $port $side $arrival
    }
    if {$command eq "set_input_delay"} {
      set delay [expr {$value + $arrival}]
    } else {
      set delay [expr {$value - $arrival}]
    }
    set flag [expr {$split ? " -$side" : ""}]
    lappend lines "$command [format %.4f $delay]$flag $before$after"
  }
  return $lines
}

# Join the continued lines of write_sdc, convert the port delays, and keep
# everything else as written
set handle [open $run_dir/$name.written.sdc]
set text [read $handle]
close $handle

set body {}
set command ""
foreach line [split $text \n] {
  if {![llength $body] && $command eq "" && ![string match "current_design *" $line]} {
    continue
  }
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  if {[regexp {^set_(input|output)_delay } $command]} {
    lappend body {*}[numeric_delay $command]
  } else {
    lappend body $command
  }
  set command ""
}

# A maximum delay with -ignore_clock_latency leaves the reference pin's
# arrival out of a port delay too: the project's constraints bound a path to
# an output port by the maximum delay less the output delay's bare value,
# where the written output delay has the arrival taken off. For each such
# exception and each converted output port that its paths reach, a copy
# limited to that port carries the arrival in its bound, so that it times as
# the project's constraints do. Forms that are not converted stop the run.
proc exception_fields {command} {
  set text [string trim [string map [list "\\\n" " "] $command]]
  if {![regexp {^(set_(?:max|min)_delay|set_false_path|set_multicycle_path)\M(.*)$} $text -> name rest]} {
    return {}
  }
  set fields [dict create command $name flags {} from {} to {} value {} text $text]
  set rest [string trim $rest]
  while {$rest ne ""} {
    if {[regexp {^-(from|to) \[(get_ports|get_pins|get_clocks) \{([^\}]+)\}\]\s*(.*)$} $rest -> side kind names rest]} {
      dict set fields $side [list $kind $names]
    } elseif {[regexp {^(-setup|-hold|-ignore_clock_latency|-start|-end)\M\s*(.*)$} $rest -> flag rest]} {
      dict lappend fields flags $flag
    } elseif {[regexp {^(-?[0-9.]+)\s*(.*)$} $rest -> value rest]} {
      dict set fields value $value
    } else {
      error "exception not understood at \"$rest\": $text"
    }
  }
  return $fields
}

# A port of get_ports, or the pin of a port
proc is_port {object} {
  return [expr {[string match *_p_Port $object] || [get_property $object is_port]}]
}

# Whether an object (pin or port) at the from or to end of a path matches an
# exception's list ({} matches everything)
proc end_matches {object list clocks} {
  if {![llength $list]} {
    return 1
  }
  lassign $list kind names
  set name [get_full_name $object]
  switch $kind {
    get_ports {return [expr {[is_port $object] && $name in $names}]}
    get_pins {return [expr {![is_port $object] && $name in $names}]}
    get_clocks {
      foreach clock $clocks {
        if {$clock in $names} {
          return 1
        }
      }
      return 0
    }
  }
}

# Clocks of a path's start or end: a port's delay clocks, a register clock
# pin's clocks, or the clocks of the registers that a data pin belongs to
proc object_clocks {object} {
  global port_clocks
  if {[is_port $object]} {
    set name [get_full_name $object]
    return [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : {}}]
  }
  set pins [list $object]
  if {![get_property $object is_register_clock]} {
    set pins [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "is_register_clock"]
  }
  set clocks {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

set exceptions {}
foreach command $body {
  set fields [exception_fields $command]
  if {[llength $fields]} {
    lappend exceptions $fields
  }
}

set compensations {}
foreach fields $exceptions {
  if {"-ignore_clock_latency" ni [dict get $fields flags]} {
    continue
  }
  set from [dict get $fields from]
  set to [dict get $fields to]
  set is_max [expr {[dict get $fields command] eq "set_max_delay"}]

  # Converted input ports at the start of such paths are not converted
  foreach {port arrivals} $converted {
    set object [get_ports $port]
    if {[get_property $object direction] ne "input" ||
        ![end_matches $object $from [object_clocks $object]]} {
      continue
    }
    foreach end [get_fanout -from $object -endpoints_only -flat] {
      if {[end_matches $end $to [object_clocks $end]]} {
        error "an input delay with a reference pin under -ignore_clock_latency is not converted: $port to [get_full_name $end], [dict get $fields text]"
      }
    }
  }

  foreach {port arrivals} $converted {
    set object [get_ports $port]
    if {[get_property $object direction] ne "output" ||
        ![end_matches $object $to [object_clocks $object]]} {
      continue
    }
    set reached 0
    foreach start [get_fanin -to $object -startpoints_only -flat] {
      if {[end_matches $start $from [object_clocks $start]]} {
        set reached 1
      }
    }
    if {!$reached} {
      continue
    }
    if {!$is_max} {
      error "a minimum delay under -ignore_clock_latency to a converted output is not converted: [dict get $fields text]"
    }
    # No other exception may name the port, so that the copy decides alone
    foreach other $exceptions {
      foreach side {from to} {
        set list [dict get $other $side]
        if {[lindex $list 0] eq "get_ports" && $port in [lindex $list 1]} {
          error "$port is named by another exception: [dict get $other text]"
        }
      }
    }
    set bound [expr {[dict get $fields value] - [dict get $arrivals max]}]
    set line "set_max_delay [format %.4f $bound] -ignore_clock_latency"
    if {[llength $from]} {
      append line " -from \[[lindex $from 0] {[lindex $from 1]}\]"
    }
    append line " -to \[get_ports {$port}\]"
    lappend compensations $line
  }
}
lappend body {*}$compensations
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M|-reference_pin} [join $body \n]]} {
  error "the written constraints still depend on the project's scripts or a reference pin"
}

# Header: where the figures come from
set corner_text [expr {$corner eq "SS" ? "SS corner (0.63 V, 100 C)" : "$corner corner"}]
set mode_text [expr {$mode eq "func" ? "functional mode" : "$mode mode"}]
set header [list \
  "# $top, $mode_text, $corner_text. Times in ps, loads in fF." \
  "# Written by scripts/handoff_sdc.tcl from constraints/$top.$mode.sdc, on the final" \
  "# netlist with the parasitics in $top.$suffix.spef, at commit $::env(HANDOFF_COMMIT)." \
  "#" \
  "# Port delays count from the mean clock arrival at the registers. Each" \
  "# clock's arrival at the register nearest that mean is written into the" \
  "# delays below: an input delay has it added, an output delay has it taken" \
  "# off, the late arrival for -max and the early one for -min." \
  "#"]
foreach key [lsort [dict keys $references]] {
  lassign $key clock pin
  set arrival [dict get $references $key]
  lappend header [format "#   %-9s mean %.1f ps, %s at %.1f ps early and %.1f ps late" \
    $clock [mean_clock_arrival $clock] $pin [dict get $arrival min] [dict get $arrival max]]
}
if {![dict size $references]} {
  lappend header "#   no delay had a reference pin"
}
if {[llength $compensations]} {
  lappend header "#" \
    "# A maximum delay with -ignore_clock_latency leaves that arrival out of a" \
    "# port delay. Each one whose paths reach an output port below has a copy" \
    "# for that port at the end, with the arrival taken off its bound:" \
    "# [llength $compensations] copies."
}

set handle [open $handoff_dir/$name.sdc w]
puts $handle [join [concat $header $body] \n]
close $handle
puts "written $handoff_dir/$name.sdc, [llength $body] lines"

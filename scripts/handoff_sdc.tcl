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

# Slack at every endpoint, which the load test must find again with the
# written constraints
proc ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return inf
}

set handle [open $run_dir/$name.endpoints w]
foreach pin [sta::endpoints] {
  puts $handle [list [get_full_name $pin] [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]]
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

proc numeric_delay {line} {
  global references
  if {![regexp {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*)$} $line -> command value rest]} {
    error "unexpected port delay: $line"
  }
  if {![regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
    return [list $line]
  }
  if {[regexp -- {-clock_fall|_latency_included} $rest]} {
    error "a reference pin with $rest is not converted: $line"
  }
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock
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

set handle [open $handoff_dir/$name.sdc w]
puts $handle [join [concat $header $body] \n]
close $handle
puts "written $handoff_dir/$name.sdc, [llength $body] lines"

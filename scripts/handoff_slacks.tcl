# Slacks that the hand-off load test compares, written the same way by the
# session on the project's constraints (handoff_sdc.tcl) and by the one on the
# written constraints (handoff_check.tcl). One line a key: key, setup, hold.
#
#   pin or port   every timing endpoint, except pins held constant by case
#                 analysis
#   from:PORT     the worst paths through each input port
#   PORT>PORT     the worst paths between two ports
#
# The timer keeps an endpoint list that it builds at its first update, and a
# pin that case analysis makes constant later stays on it, untimed. The
# project's constraints update timing while they are read (the mean clock
# arrival) and the written ones do not, so the same constant pin is on one
# list and not the other. Constant pins are left out of both, since neither
# times them; a written SDC that lost the case analysis times the pin, which
# then appears on one side only and fails the test.

proc handoff_ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return inf
}

# A pin, or a port of get_ports, held at 0 or 1
proc handoff_held_constant {object} {
  if {[string match *_p_Port $object]} {
    set object [sta::get_port_pin $object]
  }
  return [expr {[sta::pin_sim_logic_value $object] in {0 1}}]
}

proc handoff_path_slack {min_max args} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "inf" || $slack < $worst} {
      set worst $slack
    }
  }
  return [handoff_ps $worst]
}

# Lines {key setup hold} of the design that is loaded and constrained
proc handoff_slacks {} {
  set lines {}
  foreach pin [sta::endpoints] {
    if {[handoff_held_constant $pin]} {
      continue
    }
    lappend lines [list [get_full_name $pin] \
      [handoff_ps [get_property $pin slack_max]] [handoff_ps [get_property $pin slack_min]]]
  }
  foreach port [all_inputs] {
    if {[handoff_held_constant $port]} {
      continue
    }
    lappend lines [list from:[get_full_name $port] \
      [handoff_ps [get_property $port slack_max]] [handoff_ps [get_property $port slack_min]]]
  }
  foreach output [all_outputs] {
    foreach start [get_fanin -to $output -startpoints_only -flat] {
      if {![get_property $start is_port] || [handoff_held_constant $start]} {
        continue
      }
      lappend lines [list [get_full_name $start]>[get_full_name $output] \
        [handoff_path_slack max -from $start -to $output] \
        [handoff_path_slack min -from $start -to $output]]
    }
  }
  return $lines
}

# Integrator's load test of the hand-off folder, one level, mode and corner

source [file dirname [info script]]/clock_gate_liberty.tcl
source [file dirname [info script]]/handoff_slacks.tcl

set handoff_dir $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set suffix [string tolower $corner]
set name $level.$mode.$suffix
set run_dir $handoff_dir/run
foreach extension {endpoints setup rpt} {
  file delete $run_dir/check.$name.$extension
}
set results [open $run_dir/check.$name.result w]

proc result {key value} {
  puts $::results [list $key $value]
  flush $::results
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing file: $path"
  }
  return $path
}

proc ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return inf
}

# A pin with a setup, hold, recovery or removal check of its own
proc has_check {pin} {
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup hold recovery removal}} {
        set found 1
      }
    }
    $edges finish
  }
  return $found
}

# Manifest rows as dicts
proc manifest_rows {} {
  global handoff_dir
  set handle [open [require_file $handoff_dir/manifest.csv]]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set columns [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns] || [string first \" $line] >= 0} {
      error "manifest line not understood: $line"
    }
    set row {}
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  return $rows
}

# Kit files of a view that this level needs at this corner
proc kit_files {rows view} {
  global level corner
  set files {}
  foreach row $rows {
    if {[dict get $row source] ne "kit" || [dict get $row view] ne $view ||
        $level ni [dict get $row level] || [dict get $row corner] ni [list "" $corner]} {
      continue
    }
    lappend files [require_file [string map [list {$FLOW_HOME} $::env(FLOW_HOME)] [dict get $row file]]]
  }
  if {![llength $files] && $view in {tech_lef cell_lef cell_liberty}} {
    error "the manifest names no $view for $level at $corner"
  }
  return $files
}

# Warnings while the SDC is read (a pattern that matches nothing, say) are
# collected and fail the test
set sdc_warnings {}
set reading_sdc 0
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
  if {$::reading_sdc} {
    lappend ::sdc_warnings "STA-$id $message"
  }
  sta::sta_warn_only $id $message
}

# Only the folder and the kit files that its manifest names are read
set status [catch {
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  set rows [manifest_rows]

  # Physical views
  read_lef -tech [lindex [kit_files $rows tech_lef] 0]
  foreach lef [concat [kit_files $rows cell_lef] [kit_files $rows macro_lef]] {
    read_lef -library $lef
  }
  foreach block $blocks {
    read_lef -library [require_file $handoff_dir/$block.lef]
  }

  # Timing views at the corner
  foreach lib [concat [kit_files $rows cell_liberty] [kit_files $rows macro_liberty]] {
    read_liberty [open_clock_gates $lib $run_dir/kit]
  }
  foreach block $blocks {
    read_liberty [require_file $handoff_dir/${block}_$suffix.lib]
  }

  read_verilog [require_file $handoff_dir/$level.v]
  link_design $level
  result instances [llength [get_cells *]]

  # Every driver with a load must have parasitics
  read_spef [require_file $handoff_dir/$level.$suffix.spef]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated_text [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $unannotated_text \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $pin_name]]} {
      set net [get_nets -quiet $pin_name]
    } else {
      error "unannotated driver $pin_name not found"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr unannotated
      puts "unannotated: $pin_name"
    }
  }
  result unannotated_loaded_drivers $unannotated

  set reading_sdc 1
  read_sdc [require_file $handoff_dir/$level.$mode.$suffix.sdc]
  set reading_sdc 0
  result sdc_warnings [llength $sdc_warnings]
  foreach warning $sdc_warnings {
    puts "SDC warning: $warning"
  }

  # Setup and hold
  set report $run_dir/check.$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  result setup_ps [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  result hold_ps [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Unconstrained endpoints, by the timer's own check and by count: a
  # register or macro input, or an output port, with no required time
  check_setup -verbose > $run_dir/check.$name.setup
  set handle [open $run_dir/check.$name.setup]
  set setup_lines [llength [lsearch -all -inline -not [split [read $handle] \n] ""]]
  close $handle
  result check_setup_lines $setup_lines

  set unconstrained 0
  foreach pin [sta::endpoints] {
    set setup [ps [get_property $pin slack_max]]
    set hold [ps [get_property $pin slack_min]]
    if {$setup eq "inf" && $hold eq "inf" && ([get_property $pin is_port] || [has_check $pin])} {
      incr unconstrained
      puts "unconstrained: [get_full_name $pin]"
    }
  }

  # The slacks to compare with the project's constraints
  set slacks [open $run_dir/check.$name.endpoints w]
  foreach line [handoff_slacks] {
    puts $slacks $line
  }
  close $slacks
  result endpoints [llength [sta::endpoints]]
  result unconstrained $unconstrained

  # The level's own LEF and Liberty against the netlist's ports, and the
  # supply pins of the LEF
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  read_lef -library [require_file $handoff_dir/$level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$level.lef has no macro $level"
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      lappend supplies "[$mterm getName] $type"
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  result lef_supplies [lsort $supplies]
  if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    error "$level.lef has the supply pins {[lsort $supplies]}, not VDD POWER and VSS GROUND"
  }
  if {[lsort $lef_pins] ne $ports} {
    error "$level.lef pins differ from the netlist's ports"
  }

  set library ${level}_$suffix
  read_liberty [require_file $handoff_dir/$library.lib]
  # The timing model lists each bus and its bits, and VDD and VSS as plain
  # pins without arcs
  set lib_names [lmap pin [get_lib_pins -of_objects [get_lib_cells $library/$level]] {get_name $pin}]
  set lib_pins {}
  foreach pin_name $lib_names {
    if {$pin_name in {VDD VSS} || [lsearch -glob $lib_names "$pin_name\\\[*"] >= 0} {
      continue
    }
    lappend lib_pins $pin_name
  }
  if {[lsort $lib_pins] ne $ports} {
    error "${library}.lib pins differ from the netlist's ports"
  }
  result view_pins [llength $ports]
} message]

if {$status} {
  result error [string map {\n " "} $message]
  close $results
  puts "load test $name: $message"
  exit 1
}
close $results

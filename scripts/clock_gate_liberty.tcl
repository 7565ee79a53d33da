# Kit Liberty for the timing sessions of the own scripts and the hand-off

# The kit's clock gates carry the condition "(ENA) + (!ENA * SE)" on their
# clock-to-output arc, and OpenSTA then passes no clock through a gate whose
# test enable is held at 1. In the shift mode every register behind a clock
# gate would be left untimed. A copy of each such file without the condition
# is read instead, as the sign-off command does, and every other file is read
# as it is.
proc open_clock_gates {lib copy_dir} {
  if {[file extension $lib] eq ".gz"} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {[string first clock_gating_integrated_cell $text] < 0} {
    return $lib
  }

  set pattern {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set count [regsub -all -- $pattern $text {\1} text]
  if {!$count} {
    error "$lib has clock gates but none with the expected condition on its clock arc"
  }

  # Sessions run side by side, so each writes its own file and renames it
  file mkdir $copy_dir
  set copy $copy_dir/[file tail $lib]
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  puts "clock gates opened: $count conditions removed from [file tail $lib]"
  return $copy
}

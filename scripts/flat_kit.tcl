# Kit views and level files for the flat sessions, in sta or openroad

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
file mkdir $checks_dir

# A missing input ends the session with an error, never with a partial result
proc require_file {path what} {
  if {![file readable $path]} {
    error "$what not found: $path"
  }
  return $path
}

# Standard cells of every Vt flavor at a corner (SS or FF), then the SRAMs,
# which have one view only
# The clock gates' views as sign-off reads them (scripts/clock_gate_liberty.tcl)
source [file join [file dirname [info script]] clock_gate_liberty.tcl]

proc kit_liberty {corner} {
  global lib_dir checks_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
    }
    lappend files [open_clock_gates \
      [require_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib "Liberty"] $checks_dir/liberty]
  }
  foreach macro {fakeram7_128x64 fakeregfile_64x64} {
    lappend files [require_file $lib_dir/$macro.lib "Liberty"]
  }
  return $files
}

# Netlists and parasitics of the levels, by SOURCE:
#   signoff  the last whole signoff run of each level (the default)
#   final    the flow's build/LEVEL/6_final.v and 6_final.spef
#   STAGE    a stage such as 3_place or 4_cts, whose netlists
#            scripts/flat_export.tcl wrote from build/LEVEL/STAGE.odb, with
#            the placement estimate of the parasitics if SPEF=estimated
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "signoff"}]
if {$source ni {signoff final} && ![regexp {^\d_\w+$} $source]} {
  error "SOURCE must be signoff, final or a stage such as 3_place, not $source"
}
set clock_tree_built [expr {$source ni {1_synth 2_floorplan 3_place}}]

proc level_netlist {level} {
  global source checks_dir
  switch $source {
    signoff { return [require_file build/signoff/$level/layout/final.v "$level final netlist"] }
    final { return [require_file build/$level/6_final.v "$level final netlist"] }
  }
  return [require_file $checks_dir/$level.$source.v "$level $source netlist"]
}

proc level_spef {level corner} {
  global source checks_dir
  switch $source {
    signoff {
      return [require_file build/signoff/$level/parasitics/$corner.spef "$level $corner parasitics"]
    }
    final { return [require_file build/$level/6_final.spef "$level parasitics"] }
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) eq "estimated"} {
    return [require_file $checks_dir/$level.$source.spef "$level estimated parasitics"]
  }
  return ""
}

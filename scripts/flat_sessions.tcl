# Parallel sta sessions and their results, for the tclsh drivers of the flat checks

set jobs [expr {[info exists env(JOBS)] ? $env(JOBS) : 4}]
set source [expr {[info exists env(SOURCE)] ? $env(SOURCE) : "signoff"}]
set checks_dir [expr {[info exists env(CHECKS_DIR)] ? $env(CHECKS_DIR) : "build/checks"}]
set lines {}
set failed 0
set checks 0

# What the figures rest on, for the verdict lines and the excerpts. SOURCE
# is read as in scripts/flat_kit.tcl.
set clock_tree_built [expr {$source ni {1_synth 2_floorplan 3_place}}]
switch -glob $source {
  signoff { set basis "signoff's final netlists and extracted parasitics" }
  final { set basis "the flow's final netlists and parasitics" }
  default {
    set basis "$source netlists, "
    if {[info exists env(SPEF)] && $env(SPEF) eq "estimated"} {
      append basis "parasitics estimated from placement"
    } else {
      append basis "no parasitics"
    }
  }
}
if {!$clock_tree_built} {
  append basis ", no clock tree"
}

# Runs SCRIPT once for each session, a list of {NAME {VARIABLE VALUE ...}},
# at most $jobs at a time. Each session leaves OUT_DIR/NAME.result when it
# finishes, and its log in OUT_DIR/NAME.log. Returns the names that crashed.
proc run_sessions {script out_dir sessions} {
  file mkdir $out_dir
  foreach session $sessions {
    lassign $session name
    file delete -force $out_dir/$name.result $out_dir/$name.rpt
  }
  set running {}
  set crashed {}
  foreach session $sessions {
    lassign $session name settings
    if {[llength $running] >= $::jobs} {
      lassign [lindex $running 0] handle done
      if {[catch {close $handle}]} {
        lappend crashed $done
      }
      set running [lrange $running 1 end]
    }
    set assignments {}
    dict for {variable value} $settings {
      lappend assignments $variable=$value
    }
    set handle [open |[list env {*}$assignments sta -no_splash -exit $script \
      >& $out_dir/$name.log] w]
    lappend running [list $handle $name]
  }
  foreach channel $running {
    lassign $channel handle done
    if {[catch {close $handle}]} {
      lappend crashed $done
    }
  }
  return $crashed
}

# The figures of a finished session as a dict, or an empty one
proc session_results {out_dir name crashed} {
  set file $out_dir/$name.result
  if {$name in $crashed || ![file readable $file]} {
    return {}
  }
  set handle [open $file]
  set figures [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    dict set figures {*}$line
  }
  close $handle
  return $figures
}

proc verdict {ok text} {
  incr ::checks
  if {$ok} {
    lappend ::lines "PASS $text"
  } else {
    lappend ::lines "FAIL $text"
    incr ::failed
  }
}

proc note {text} {
  lappend ::lines "NOTE $text"
}

# Prints every line and the final verdict, and exits 1 on any failure
proc conclude {name} {
  foreach line $::lines {
    puts $line
  }
  if {$::failed} {
    puts "FAIL $name: $::failed of $::checks checks failed ($::basis)"
  } else {
    puts "PASS $name: all $::checks checks passed ($::basis)"
  }
  exit [expr {$::failed ? 1 : 0}]
}

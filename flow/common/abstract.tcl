# Views of a hardened level for the level above: the LEF abstract, and the
# Liberty of the session's corner from the finished database and its
# extracted parasitics. Each corner runs in a session of its own, since with
# several loaded every view takes the slow clock-to-output.
source flow/common/open.tcl
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# write_timing_model counts an input's driving cell into every arc, which
# the level above would see twice: the views are timed without it
set name ${top}_[string tolower $corner]
set handle [open $sdc_file]
set constraints [split [read $handle] \n]
close $handle
set sdc_file $build_dir/$name.sdc
set handle [open $sdc_file w]
puts $handle [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\s}] \n]
close $handle

# scan_en stays free, so that the view has the shift arcs as well
set ::clock_tree_built 1
read_constraints
free_scan_enable

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}
write_timing_model -library_name $name -cell_name $top $build_dir/$name.lib

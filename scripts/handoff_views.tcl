# Hand-off abstract and timing view of a level at one corner, from its final
# database and the corner's parasitics
source flow/common/open.tcl

set handoff_dir $::env(HANDOFF_DIR)
set run_dir $handoff_dir/run
set suffix [string tolower $corner]
set name ${top}_$suffix

read_db $build_dir/6_final.odb
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
}
read_spef $handoff_dir/$top.$suffix.spef

# write_timing_model counts an input's driving cell into every arc, which the
# chip would see twice, so the view is timed without it
set handle [open $sdc_file]
set constraints [split [read $handle] \n]
close $handle
set sdc_file $run_dir/$name.view.sdc
set handle [open $sdc_file w]
puts $handle [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\s}] \n]
close $handle

# scan_en stays free, so that the view has the shift arcs as well
set ::clock_tree_built 1
read_constraints
free_scan_enable

write_timing_model -library_name $name -cell_name $top $handoff_dir/$name.lib

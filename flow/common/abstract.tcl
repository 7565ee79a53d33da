# Views of a hardened level for the level above: the LEF abstract, and the
# Liberty of the session's corner. Each corner runs in a session of its own,
# since with several loaded every view takes the slow clock-to-output.
source flow/common/open.tcl
read_db $build_dir/3_place.odb
read_sdc $sdc_file
set_layers
estimate_parasitics -placement

set name ${top}_[string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}
write_timing_model -library_name $name -cell_name $top $build_dir/$name.lib

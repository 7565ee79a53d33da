# Hand-off parasitics of a level at one corner, from its final database
source flow/common/open.tcl

set handoff_dir $::env(HANDOFF_DIR)
set suffix [string tolower $corner]

read_db $build_dir/6_final.odb

# The kit has one set of extraction rules, so both corners take model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$top.$suffix.spef

# Kit files that this level's views need at this corner, for the manifest
set handle [open $handoff_dir/run/$top.$suffix.kit w]
puts $handle "tech_lef $tech_lef"
foreach lef $cell_lefs {
  puts $handle "cell_lef $lef"
}
foreach lef $macro_lefs {
  puts $handle "macro_lef $lef"
}
foreach lib [liberty_files $corner] {
  puts $handle "cell_liberty $lib"
}
foreach lib $macro_libs {
  puts $handle "macro_liberty $lib"
}
close $handle

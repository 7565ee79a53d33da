# Placement picture: the placed database as DEF, drawn by klayout
source flow/common/setup.tcl
read_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# klayout finds relative LEF paths from the DEF's folder, so all are made absolute
set lefs [lmap lef [concat $tech_lef $cell_lefs $macro_lefs $block_lefs] {file normalize $lef}]
exec klayout -zz -r flow/common/image.py -rd design=$build_dir/3_place.def \
  -rd png=$build_dir/3_place.png -rd lefs=[join $lefs]

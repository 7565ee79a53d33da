# Parasitics of a routed database, in a session of their own: extraction
# drops the router's patches, which the calling session keeps
source flow/common/setup.tcl
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

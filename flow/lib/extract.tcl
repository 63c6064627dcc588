set ::clock_tree_built 1
set input $::env(EXTRACT_INPUT)
source flow/lib/open.tcl

# Extraction drops the router's patches, so this session writes only the SPEF
# and the database it read stays as it is.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/[file rootname $input].spef

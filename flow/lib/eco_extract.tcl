# =============================================================================
# eco_extract.tcl : extraction of an ECO pass's routed database
# =============================================================================
#
# Writes EXTRACT_INPUT.spef beside EXTRACT_INPUT.odb, in a session of its
# own: extraction drops the router's patches from the database in the
# session, so the session that extracts writes no database.

source flow/lib/common.tcl

set input $::env(EXTRACT_INPUT)
set ::clock_tree_built 1
flow_read_stage $input.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/$input.spef
puts "FLOW: wrote $::build_dir/$input.spef"

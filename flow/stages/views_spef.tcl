# Parasitics of one level at one corner, for the hand-off views

source $::env(FLOW_DIR)/lib/common.tcl
set corner [string toupper $::env(CORNER)]

read_libraries $corner
read_db $run_dir/route.odb

# Extraction rules as in the route stage. The kit ships one set of rules
# (rcx_patterns.rules, nominal RC), so the three corners' SPEF carry the
# same values; they can differ in the numbering of a few coupling nodes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$level.[string tolower $corner].spef

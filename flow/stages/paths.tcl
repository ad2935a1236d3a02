# Worst setup path to each endpoint of a stage, with input pins and fanout,
# for scripts/path_table.py

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/partition.tcl
source $level_dir/setup.tcl
set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built [expr {$stage ne "place" && $stage ne "floorplan"}]
read_flow_sdc
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  global_route
  estimate_parasitics -global_routing
}

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max [env_or SLACK_MAX 50] -fields {input_pin fanout} -digits 1 > $::env(OUT_FILE)

# Worst port paths of a routed level at one corner, on a given SPEF (the
# sign-off extraction), for comparison with the flow's own two-corner figures

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/ports.tcl
source $level_dir/setup.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $run_dir/route.odb
set_layout_rc
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::extracted_wires 1
read_flow_sdc
set ::run_dir $::env(OUT_DIR)
report_port_paths [string tolower $corner]
if {[llength [info procs report_level]]} {
  report_level [string tolower $corner]
}

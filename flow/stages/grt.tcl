# Global route and timing repair on its wires

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/partition.tcl
source $flow_dir/lib/clock.tcl
source $level_dir/setup.tcl
source $level_dir/eco.tcl
load_stage cts {SS FF}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DHL* DLL*}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layout_rc

# Global route
# The router stops with an error on overflow: congestion is mended in the
# floorplan or placement, never carried into detailed routing.
set congestion_report $run_dir/grt.congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  puts "grt: global route left overflow, see $congestion_report"
  error $message
}
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
save_stage grt
report_stage grt
report_clock_tree grt
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < -$route_setup_limit} {
  error "grt: setup misses by more than $route_setup_limit ps, so detailed routing should wait"
}

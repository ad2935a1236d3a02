# Global route and timing repair on its wires

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/partition.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/spares.tcl
source $level_dir/setup.tcl
source $level_dir/eco.tcl
load_stage cts {SS FF}
# Repair never makes a flop, a latch or a gate; it may size a rising-edge
# scan flop within its own kind (drive, threshold flavor).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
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
set ::clock_tree_built 1
read_flow_sdc
report_stage global_route

# Repair on global routes
global_route -start_incremental
set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 10}]
set wire_limit [expr {[info exists route_max_wire_length] ? [list -max_wire_length $route_max_wire_length] : {}}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin {*}$wire_limit
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal {*}$repair_logic
repair_timing -hold -hold_margin $route_hold_margin -skip_buffer_removal

# Hold buffers can land on long nets: a BUFx2 driving six memories' data
# pins across the stitch reached 0.33 ns at sign-off (limit 0.32), so slew
# is repaired again after them, with a margin for the extracted wires.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin {*}$wire_limit
detailed_placement
check_port_buffers grt
global_route -end_incremental
estimate_parasitics -global_routing
save_stage grt
report_stage grt
report_clock_tree grt
report_spares grt
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < -$route_setup_limit} {
  error "grt: setup misses by more than $route_setup_limit ps, so detailed routing should wait"
}

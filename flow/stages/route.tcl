# Detailed route, fill and the final database

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/spares.tcl
source $level_dir/setup.tcl
source $level_dir/eco.tcl
load_stage grt {SS FF}
# Repair never makes a flop, a latch or a gate; it may size a rising-edge
# scan flop within its own kind (drive, threshold flavor).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_layout_rc

# Detailed route
detailed_route -output_drc $run_dir/route.drc.rpt -verbose 1

# Fill
# Each threshold flavor has its own fillers, so that implants stay whole.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement
check_port_buffers route

save_stage route
write_verilog $run_dir/routed.v

# Timing on extracted wires; the database is saved before extraction,
# which drops the router's patches. Each corner reads the SPEF itself, or
# the fast corner's hold comes out a few ps off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $run_dir/route.spef
}
# On extracted wires the constraints stand as sign-off reads them, without
# the offsets that a level's repair applies on global routes.
set ::clock_tree_built 1
set ::extracted_wires 1
read_flow_sdc
write_sdc $run_dir/route.sdc
report_stage route
report_port_paths route
if {[llength [info procs report_level]]} {
  report_level route
}
report_clock_tree route
report_spares route

# Placement: global placement, scan stitching by location, repair

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $level_dir/setup.tcl
load_stage floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DHL* DLL*}
set_routing_layers -signal $routing_layers

# A first placement gives the flops their places for the chain order.
global_placement -density $place_density
scan_stitch $scan_chains

# scan_en reaches every flop: give it a tree before timing repair.
set_max_fanout 24 [current_design]

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
write_verilog $run_dir/placed.v
report_stage place

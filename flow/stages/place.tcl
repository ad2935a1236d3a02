# Placement: global placement, scan stitching by location, repair

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/spares.tcl
source $level_dir/setup.tcl
load_stage floorplan
hold_spares
# Repair never makes a flop, a latch or a gate; it may size a rising-edge
# scan flop within its own kind (drive, threshold flavor).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}
set_routing_layers -signal $routing_layers

# A first placement gives the flops their places for the chain order. The
# second revision keeps the first's chains, since a new order by location
# would change the netlist, and its port buffers.
if {![env_or SCAN_STITCHED 0]} {
  global_placement -density $place_density
  scan_stitch $scan_chains

  # Ports meet buffers only, so that the partition's edge timing is set by a
  # known cell and not by the logic behind it. Later repairs keep them.
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}
puts "place: [buffer_bare_ports] more ports buffered by hand"
check_scan_inputs

# scan_en reaches every flop: give it a tree before timing repair.
set_max_fanout 24 [current_design]

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal {*}$repair_logic

# Spares go in once the chains and repairs are done, so that none is on a
# chain, and are legal and fixed before the other cells are legalized.
place_spares $spare_clusters $spare_regions
# Repair can leave a port on logic again when it rebuffers a port's net (the
# second revision's ch_tvalid), so bare ports are buffered once more.
puts "place: [buffer_bare_ports] ports buffered again after repair"
detailed_placement
optimize_mirroring
check_placement -verbose
check_port_buffers place

estimate_parasitics -placement
save_stage place
write_verilog $run_dir/placed.v
report_stage place
report_spares place

# Floorplan: outline, macros, pins, taps, power grid and scan flops

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/partition.tcl
source $flow_dir/lib/scan.tcl
source $level_dir/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

source $level_dir/floorplan.tcl

# A netlist that a placed database wrote (the second revision's start) has
# its scan flops and chains already.
if {![env_or SCAN_STITCHED 0]} {
  scan_swap
}
if {[llength [info procs level_regions]]} {
  level_regions
}
# Repair never makes a flop, a latch or a gate; it may size a rising-edge
# scan flop within its own kind (drive, threshold flavor).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}

if {$level eq "bf_top"} {
  top_taps
  top_grid
} else {
  partition_taps
  partition_grid
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage floorplan
report_stage floorplan
if {$level ne "bf_top"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/floorplan.lef
}

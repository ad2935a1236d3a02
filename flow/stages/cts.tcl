# Clock tree, then timing repair at both corners

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/partition.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/spares.tcl
source $level_dir/setup.tcl
source $level_dir/clock.tcl
load_stage place {SS FF}
# Repair never makes a flop, a latch or a gate; it may size a rising-edge
# scan flop within its own kind (drive, threshold flavor).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}
set_routing_layers -signal $routing_layers

# The platform's clock wire value is twice M5's resistance; the trunks will
# be routed on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The memories' clock gates stay on the tree, each with its memory pin
# behind it. This builder clocks the pins with their registers (within
# 15 ps of the mean on the slice), where hanging the memories on a leaf by
# hand after the tree left them 70 ps late.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Port budgets count from the registers' mean arrival, so the SDC is read
# again once the tree stands and its wires are estimated.
set ::clock_tree_built 1
set_layout_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_flow_sdc
report_clock_tree cts_tree
level_clock_tree

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$repair_logic
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
detailed_placement
check_port_buffers cts
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_tree cts
report_clock_skew > $run_dir/cts.skew.rpt
report_spares cts

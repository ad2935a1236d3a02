# Netlist of one level for the hand-off views

source $::env(FLOW_DIR)/lib/common.tcl

read_libraries SS
read_db $run_dir/route.odb

# fill, decaps and taps left out
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(OUT_DIR)/work/$level.v

# One mode's constraints for chip integration, with the port budgets
# resolved on the routed top

source $::env(FLOW_DIR)/lib/common.tcl
set out_dir $::env(OUT_DIR)
set scenes {SS slow TT typical FF fast}

# All three corners are loaded, so that the reference register of the port
# budgets is the one nearest the mean clock arrival at each of them.
read_cell_lefs
define_corners {*}[dict values $scenes]
dict for {corner scene} $scenes {
  read_corner_liberty $corner $scene
}
read_db $run_dir/route.odb
set_layout_rc
dict for {corner scene} $scenes {
  read_spef -corner $scene $out_dir/$level.[string tolower $corner].spef
}

# at_mean_arrival measures the tree only once told that it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $out_dir/work/$level.$::env(MODE).sdc

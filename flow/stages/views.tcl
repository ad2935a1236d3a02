# Partition views for the top: abstract LEF and one corner's Liberty

source $::env(FLOW_DIR)/lib/common.tcl
set corner $::env(CORNER)

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
read_libraries $corner
read_db $run_dir/$::env(STAGE).odb
read_sdc $run_dir/views/abstract.sdc
set_layout_rc
if {$::env(STAGE) in {cts route}} {
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE) eq "route"} {
  read_spef $run_dir/route.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_[string tolower $corner] $run_dir/views/$level.[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/views/$level.lef
}

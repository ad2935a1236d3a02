# Abstract and one corner's Liberty of the top, for chip integration

source $::env(FLOW_DIR)/lib/common.tcl
set corner [string toupper $::env(CORNER)]
set suffix [string tolower $corner]
set work_dir $::env(OUT_DIR)/work

# One corner a session, as for the partitions' views, with the partitions'
# own Liberty of the same corner
read_libraries $corner
read_db $run_dir/route.odb
read_sdc $work_dir/abstract.sdc
set_layout_rc
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/$level.$suffix.spef

write_timing_model -library_name ${level}_$suffix $work_dir/$level.$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
}

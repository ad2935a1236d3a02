# Flat timing of the top with its partitions' netlists and parasitics, one corner and mode

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set top_netlist $::env(TOP_NETLIST)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
# cell=netlist and cell=spef pairs
set partition_netlists [expr {[info exists ::env(PARTITION_NETLISTS)] ? $::env(PARTITION_NETLISTS) : ""}]
set partition_spefs [expr {[info exists ::env(PARTITION_SPEFS)] ? $::env(PARTITION_SPEFS) : ""}]

# libraries of the corner; the partitions come as gates, never as views
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# netlists, partitions first
foreach pair $partition_netlists {
  lassign [split $pair =] cell netlist
  read_verilog $netlist
}
read_verilog $top_netlist
link_design bf_top

set ::clock_tree_built 1
read_sdc constraints/bf_top.$mode.sdc
set_propagated_clock [all_clocks]

# parasitics, each partition copy under its own instance
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach pair $partition_spefs {
  lassign [split $pair =] cell spef
  foreach inst [get_cells -filter "ref_name == $cell" *] {
    read_spef -path [get_full_name $inst] $spef
  }
}

set file [open $out_dir/slack.txt w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]
  puts $file "$check\t$slack\t$endpoint"
}
set copies {}
foreach pair $partition_netlists {
  lassign [split $pair =] cell netlist
  lappend copies {*}[lmap inst [get_cells -filter "ref_name == $cell" *] {get_full_name $inst}]
}
puts $file "copies\t[join $copies { }]"
puts $file "cells\t[llength [get_cells -hierarchical *]]"
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold.rpt
report_parasitic_annotation > $out_dir/annotation.rpt

# Hold into the partitions through their input pins, which their own
# sign-off budgets at 47 ps after the mean clock arrival
set entries {}
foreach copy $copies {
  lappend entries {*}[get_pins -quiet -filter "direction == input" $copy/*]
}
if {[llength $entries]} {
  report_checks -path_delay min -through $entries -group_path_count 3 -format full_clock_expanded \
    > $out_dir/hold_into_partitions.rpt
}
# Hold at the stream ports, whose delays count here from the mean arrival
# over the flops of both levels, and in the top's own sign-off from its own
report_checks -path_delay min -from [get_ports {ch_* sync_* vox_tready}] -group_path_count 3 \
  -format full_clock_expanded > $out_dir/hold_from_ports.rpt
report_checks -path_delay min -to [get_ports {ch_tready sync_ready vox_t*}] -group_path_count 3 \
  -format full_clock_expanded > $out_dir/hold_to_ports.rpt
source scripts/memory_paths.tcl
report_memory_paths $out_dir
puts "flat_timing: $mode $corner done"

# Worst paths into and out of the SRAM macros, for the run record's
# estimates, since the macros have a typical view only. Sourced by the flat
# timing of the top; run alone, it times one partition with its own
# constraints: CORNER, MODE, OUT_DIR, PLATFORM_DIR, MEMORY_LEVEL, NETLIST, SPEF.

proc report_memory_paths {out_dir} {
  set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
  set file [open $out_dir/memory.txt w]
  puts $file "memories\t[llength $memories]"
  foreach {check delay} {setup max hold min} {
    foreach {side option} {in -to out -from} {
      set paths {}
      if {[llength $memories]} {
        set paths [find_timing_paths -path_delay $delay $option $memories -group_path_count 1 -sort_by_slack]
      }
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $file [join [list $check $side [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
      } else {
        puts $file [join [list $check $side none - -] \t]
      }
    }
  }
  close $file
  if {[llength $memories]} {
    report_checks -path_delay max -to $memories -format full_clock_expanded > $out_dir/memory_in_setup.rpt
    report_checks -path_delay max -from $memories -format full_clock_expanded > $out_dir/memory_out_setup.rpt
    report_checks -path_delay min -to $memories -format full_clock_expanded > $out_dir/memory_in_hold.rpt
    report_checks -path_delay min -from $memories -format full_clock_expanded > $out_dir/memory_out_hold.rpt
  }
}

if {[info exists ::env(MEMORY_LEVEL)]} {
  set corner $::env(CORNER)
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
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
  read_verilog $::env(NETLIST)
  link_design $::env(MEMORY_LEVEL)
  set ::clock_tree_built 1
  read_sdc constraints/$::env(MEMORY_LEVEL).$::env(MODE).sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  report_memory_paths $::env(OUT_DIR)
  puts "memory_paths: $::env(MEMORY_LEVEL) $::env(MODE) $corner done"
}

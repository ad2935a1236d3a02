# Shared set-up for every stage of the layout flow

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set level_dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : ""}]
set run_dir $::env(RUN_DIR)

source $flow_dir/lib/plan.tcl

# Setup repair may rebuild logic cones unless a level says otherwise
set repair_logic {}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Partitions that the top places as blocks
set partition_cells {bf_slice bf_stitch}
set partition_dir [env_or PARTITION_DIR [file dirname $run_dir]]

proc liberty_files {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $files
}

proc read_cell_lefs {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  if {$::level eq "bf_top"} {
    foreach cell $::partition_cells {
      read_lef $::partition_dir/$cell/views/$cell.lef
    }
  }
}

# Liberty of one corner, or of several as named scenes (SS slow, FF fast)
proc read_corner_liberty {corner {scene ""}} {
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [liberty_files $corner] {
    read_liberty {*}$option $file
  }

  # Macro views have one corner only, so each corner reads the same file.
  foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    read_liberty {*}$option $::platform_dir/lib/NLDM/$macro.lib
  }

  if {$::level eq "bf_top"} {
    foreach cell $::partition_cells {
      set view $::partition_dir/$cell/views/$cell.[string tolower $corner].lib
      if {[file exists $view]} {
        read_liberty {*}$option $view
      }
    }
  }
}

proc read_libraries {{corners SS}} {
  read_cell_lefs
  if {[llength $corners] == 1} {
    read_corner_liberty $corners
    return
  }
  set scenes [lmap corner $corners {dict get {SS slow FF fast} $corner}]
  define_corners {*}$scenes
  foreach corner $corners scene $scenes {
    read_corner_liberty $corner $scene
  }
}

proc set_layout_rc {} {
  source $::platform_dir/setRC.tcl

  # The platform leaves the power layers without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The flow times the functional SDC with scan_en left free, so that repair
# sees the enable's own nets (slew, fanout) and the shift paths' hold, both
# of which sign-off judges in the shift mode. The enable has no input delay
# in that SDC, so no setup path starts there.
proc read_flow_sdc {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}

proc read_constraints {} {
  read_flow_sdc
  set_layout_rc
}

proc load_stage {stage {corners SS}} {
  read_libraries $corners
  read_db $::run_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::run_dir/$stage.odb
  write_def $::run_dir/$stage.def
}

# Setup slack of the slow corner, one line a stage
proc report_stage {stage} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set area [sta::format_area [rsz::design_area] 0]
  set cells [llength [[ord::get_db_block] getInsts]]
  set line [format "%s %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f area_um2 %s instances %d" \
    $::level $stage $wns $tns $hold $area $cells]
  puts $line
  set file [open $::run_dir/$stage.summary w]
  puts $file $line
  close $file
  report_checks -path_delay max -group_path_count 5 > $::run_dir/$stage.timing.rpt
  report_checks -path_delay min -group_path_count 5 > $::run_dir/$stage.hold.rpt
}

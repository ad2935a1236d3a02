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
  set by_corner [expr {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [sta::scenes]] > 1}]
  unset -nocomplain ::corner_references
  if {$by_corner} {
    set ::corner_references {}
    rename ::set_input_delay ::flow_set_input_delay
    rename ::set_output_delay ::flow_set_output_delay
    proc ::set_input_delay {args} { tailcall corner_port_delay ::flow_set_input_delay $args }
    proc ::set_output_delay {args} { tailcall corner_port_delay ::flow_set_output_delay $args }
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message options]
  if {$by_corner} {
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::flow_set_input_delay ::set_input_delay
    rename ::flow_set_output_delay ::set_output_delay
  }
  if {$failed} {
    return -options $options $message
  }
  unset_case_analysis [get_ports scan_en]
}

# Port delays by corner
# With both corners loaded, at_mean_arrival names one register for both.
# Sign-off times one corner at a time and takes the register nearest that
# corner's own mean, so here a hold (-min) delay counts from the register
# nearest the fast corner's mean and a setup (-max) delay from the slow
# corner's. The SDC must be read once the tree's wires are estimated or
# extracted, or the means are those of unloaded wires.
proc corner_port_delay {command words} {
  set at [lsearch -exact $words -reference_pin]
  set side [expr {"-min" in $words ? "fast" : ("-max" in $words ? "slow" : "")}]
  set clock_at [lsearch -exact $words -clock]
  if {$at < 0 || $side eq "" || $clock_at < 0 || ![info exists ::corner_references]} {
    return [uplevel 1 [list $command {*}$words]]
  }
  set clock [get_name [lindex [get_clocks [lindex $words $clock_at+1]] 0]]
  if {![dict exists $::corner_references $clock]} {
    dict set ::corner_references $clock [nearest_to_mean $clock]
  }
  set pins [dict get $::corner_references $clock]
  if {![dict exists $pins $side]} {
    error "port delays: no $side corner among the scenes for $clock"
  }
  lset words $at+1 [dict get $pins $side]
  uplevel 1 [list $command {*}$words]
}

# {corner pin}: the register nearest each corner's mean clock arrival
proc nearest_to_mean {clock} {
  set found {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    dict set found $corner [lindex $nearest 2]
    puts [format "port delays: %s at %s count from %s, %.1f ps from the mean" $clock $corner \
      [lindex $nearest 1] [lindex $nearest 0]]
  }
  return $found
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

# Worst port path of each port group (the name up to its first '_'), hold
# at the fast corner and setup at the slow one, and the buffers that stand
# between each input and its first gate or flop
proc report_port_paths {stage} {
  set groups {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    set direction [expr {[lsearch -exact [all_inputs] $port] >= 0 ? "in" : "out"}]
    dict lappend groups [list [lindex [split $name _] 0] $direction] $port
  }

  # one corner alone stands for both checks
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set checks [expr {[llength $scenes] > 1 ? {min fast max slow} : [list min $scenes max $scenes]}]

  set file [open $::run_dir/$stage.ports.rpt w]
  puts $file "group direction check corner slack_ps endpoint startpoint"
  dict for {key ports} $groups {
    lassign $key group direction
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check corner} $checks {
      set worst ""
      foreach path [find_timing_paths $through $ports -path_delay $check -corner $corner -group_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts $file [format "%s %s %s %s unconstrained - -" $group $direction $check $corner]
        continue
      }
      puts $file [format "%s %s %s %s %.1f %s %s" $group $direction $check $corner \
        [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] [get_full_name [$worst startpoint]]]
    }
  }

  puts $file "input buffers hold_buffers first_load"
  set block [ord::get_db_block]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    set net [[$block findBTerm $name] getNet]
    set buffers 0
    set holds 0
    set load "-"
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
      set net "NULL"
      if {[llength $loads] != 1 || ![is_buffer_master [[lindex $loads 0] getMaster]]} {
        set load [join [lmap inst $loads { $inst getName }] ,]
        break
      }
      set inst [lindex $loads 0]
      incr buffers
      if {[string match hold* [$inst getName]]} {
        incr holds
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
    }
    puts $file "$name $buffers $holds $load"
  }
  close $file
}

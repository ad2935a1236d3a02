# bf_top layout settings

set scan_chains {{clk 2 20} {ring_clk 1 22}}
set place_density 0.55
set routing_layers M2-M7
set revision [env_or TOP_REVISION 1]

# The second revision is checked against the first's final netlist, where
# only sizes, buffers, clones and pin swaps may differ. Repair therefore
# rebuilds no logic at the top, in either revision.
set repair_logic -skip_remap

# Spares: 1% of the 15,587 cells routed in release 1.1, in clusters of 13,
# with a third of them by the ring's core and tile control. The second
# revision takes the first's spares from its netlist.
set spare_clusters 12
set spare_regions {
  ring {u_ring_core.*}
  tiles {u_tile_control.*}
}

# Port hold relief
# The top's hold margins (16 ps at the tree, 20 ps on global routes) put
# up to five hold buffers on each sync and channel data input, each of
# which costs the setup side about 25 ps at SS. These inputs run a short
# net from the pin to a port register, and their hold moved by +3 to -10 ps
# from global routes to extraction (12 ps less margin left -1.5 ps on
# sync_tile[2] in the second revision), so the flow reads their hold
# delays 6 ps later until the wires are extracted. ch_tvalid and ch_tlast
# keep the full margin, as their paths reach the stream control logic.
set port_hold_relief 6
rename read_flow_sdc read_level_sdc
proc read_flow_sdc {} {
  read_level_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::extracted_wires]} {
    set ports [get_ports {ch_tdata* ch_tuser* sync_valid sync_tile* sync_first sync_last sync_newacq sync_seq*}]
    corner_port_delay set_input_delay [list {*}$::core -min $::port_hold_relief $ports]
  }
}

# Worst setup (slow) and hold (fast) through the stream control cone to the
# ch_tready flop and the clock gate's enable, the cone found on the routed
# netlist by the same query as at the floorplan, with the buffers that
# repair put into it
proc report_level {stage} {
  set pins {}
  foreach inst [stream_control_cone] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set ends [list [get_pins [[stream_instance {^u_tile_control\.ch_tready}] getName]/D] \
    [get_pins [[stream_instance {^u_ingress\.u_win_gate\.u_icg$}] getName]/ENA]]
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set checks [expr {[llength $scenes] > 1 ? {max slow min fast} : [list max $scenes min $scenes]}]
  set file [open $::run_dir/$stage.stream.rpt w]
  puts $file "check corner slack_ps endpoint startpoint cells [llength $pins]"
  foreach {check corner} $checks {
    set worst ""
    foreach path [find_timing_paths -through $pins -to $ends -path_delay $check -corner $corner -group_path_count 1] {
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "stream control: no $check path through the cone at $corner"
    }
    puts $file [format "%s %s %.1f %s %s" $check $corner [sta::time_sta_ui [$worst slack]] \
      [get_full_name [$worst pin]] [get_full_name [$worst startpoint]]]
  }
  close $file
}

# The gates between ch_tvalid and ch_tlast and the ch_tready flop, and
# between beat_taken and the broadcast clock gate's enable
proc stream_control_cone {} {
  set block [ord::get_db_block]
  set ready [stream_instance {^u_tile_control\.ch_tready}]
  set taken [stream_instance {^u_ingress\.beat_taken}]
  set gate [stream_instance {^u_ingress\.u_win_gate\.u_icg$}]
  set sources [lmap port {ch_tvalid ch_tlast} { [$block findBTerm $port] getNet }]
  set cone [concat [cone_between $sources [$ready findITerm D]] \
    [cone_between [list [[$taken findITerm QN] getNet]] [$gate findITerm ENA]]]
  if {![llength $cone]} {
    error "stream control: no gate found between the stream's pins, its flops and the clock gate"
  }
  return [lsort -unique $cone]
}

proc stream_instance {pattern} {
  set found [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    error "stream control: [llength $found] instances match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Gates on a path from the nets in sources to the pin target, with no
# register, latch or clock gate between
proc cone_between {sources target} {
  # forward from the sources
  set ahead {}
  set nets $sources
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
            || [dict exists $ahead $inst]} {
          continue
        }
        dict set ahead $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }

  # back from the target, through those gates only
  set cone {}
  set pins [list $target]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![dict exists $ahead $inst] || $inst in $cone} {
          continue
        }
        lappend cone $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set pins $next
  }
  return $cone
}

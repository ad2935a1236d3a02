# Clock tree report

# Registers with a port on the far side of their data pin; clock, test
# and scan ports left out
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  set cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  foreach inst $cells {
    set name [get_full_name $inst]
    if {$name ne "" && [regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
      lappend pins $name/CLK
    }
  }
  return [lsort -unique $pins]
}

# Arrival at every register clock pin, per corner: range, mean, and the
# worst distance of a port register from the mean
proc report_clock_tree {stage} {
  set sinks [::clock_arrival::sinks clk]
  set ports [port_register_pins]
  set file [open $::run_dir/$stage.clock.rpt w]
  dict for {corner pins} $sinks {
    set by_name {}
    dict for {sink time} $pins {
      dict set by_name [get_full_name $sink] $time
    }
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sorted [lsort -real $times]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set port_off 0.0
    set port_count 0
    foreach pin $ports {
      if {[dict exists $by_name $pin]} {
        set port_off [expr {max($port_off, abs([dict get $by_name $pin] - $mean))}]
        incr port_count
      }
    }
    set line [format "%s %s clock %s registers %d latency_min_ps %.1f latency_max_ps %.1f mean_ps %.1f spread_ps %.1f port_registers %d port_off_mean_ps %.1f" \
      $::level $stage $corner [llength $times] $low $high $mean [expr {$high - $low}] $port_count $port_off]
    puts $line
    puts $file $line
    set ranked [lsort -real -index 1 [lmap {pin time} $by_name {list $pin $time}]]
    foreach item [concat [lrange $ranked 0 4] [lrange $ranked end-9 end]] {
      puts $file [format "  %8.1f %s" [lindex $item 1] [lindex $item 0]]
    }
  }
  close $file
}

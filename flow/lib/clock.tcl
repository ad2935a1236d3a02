# Clock tree report

# Registers whose data pin or output reaches a port through buffers
# alone; clock, test and scan ports left out
proc port_register_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(clk|ring_clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$input == [$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $pin in {D Q QN}} {
          lappend pins [string map {\\ {}} [$inst getName]]/CLK
        } elseif {[is_buffer $inst]} {
          foreach other [$inst getITerms] {
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
              set next [$other getNet]
            }
          }
        }
      }
      set net $next
    }
  }
  return [lsort -unique $pins]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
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
      dict set by_name [string map {\\ {}} [get_full_name $sink]] $time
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

# bf_top routing repair settings

set route_setup_margin 0
set route_hold_margin 20
set route_setup_limit 47
set clock_routing_layers M4-M7

# Slew is repaired on global routes with a 20% margin, and no wire runs
# more than 60 um between buffers. With 10%, detailed routing left one net
# at 0.326 ns at SS (limit 0.32), a BUFx3 driving one buffer across the
# spine. Such two-pin nets of 90 to 105 um along the spine came out at 34
# to 38 fF extracted, more than the global routes gave them, and reached
# 0.32 to 0.35 ns with a 20% or a 30% margin alike.
set route_slew_margin 20
set route_max_wire_length 60

# Hold on global routes counts the scan inputs read inside a partition from
# 30 ps before the top's mean clock arrival. On global routes the top's tree comes
# out about a quarter slower at FF than extracted, while a partition's
# insertion is its view's and does not move, so this repair saw those ports
# up to 34 ps better than the routed layout gave them (the second
# revision's scan_in[1] +27.2 ps here, +2.5 ps routed). The inputs of the
# top's own scan chains lost 4 ps at most. The offset is kept out of the clock tree stage:
# applied to every core input from the floorplan on, it went with a tree of
# 15 levels (runs/010).
set partition_hold_offset 30

# Hold on global routes also counts the stream inputs from the mean clock
# arrival over the flops of both levels, as flat timing does, rather than
# from the top's own mean. The top's registers sit after the partitions',
# and the register nearest the mean of both levels came 13.2 ps before the
# top's at FF (ch_tdata[217]: +12.9 ps in the top's sign-off, -0.2 ps in
# flat timing, shift mode).
set stream_hold_offset 13
set stream_inputs {ch_tdata* ch_tuser* ch_tvalid ch_tlast vox_tready sync_valid sync_tile* sync_first sync_last sync_newacq sync_seq*}

# Hold repair on global routes keeps 12 ps of setup in hand at the stream
# inputs for the same reason. At SS the register nearest the mean of both
# levels is a slice's, 10.0 ps after the top's, and hold buffers that left
# sync_seq[3] at +2.8 ps in the second revision's sign-off left it at -7.3
# ps in flat timing. Setup repair itself keeps the plain delays: with the
# offset it sped up sync_valid's shared input net, whose hold then came out
# at -2 ps in flat timing.
set stream_setup_offset 12
set stream_setup_delays {
  {ch_tdata* ch_tuser* ch_tvalid ch_tlast} 425
  vox_tready 380
  {sync_valid sync_tile* sync_first sync_last sync_newacq sync_seq*} 500
}

proc stream_setup_delays {offset} {
  foreach {ports delay} $::stream_setup_delays {
    corner_port_delay set_input_delay [list {*}$::core -max [expr {$delay + $offset}] [get_ports $ports]]
  }
}

rename repair_timing repair_timing_plain
proc repair_timing {args} {
  set guarded [expr {"-hold" in $args && "-setup" ni $args && ![info exists ::extracted_wires]}]
  if {$guarded} {
    stream_setup_delays $::stream_setup_offset
  }
  repair_timing_plain {*}$args
  if {$guarded} {
    stream_setup_delays 0
  }
}

rename read_flow_sdc read_stream_sdc
proc read_flow_sdc {} {
  read_stream_sdc
  if {![info exists ::extracted_wires]} {
    corner_port_delay set_input_delay [list {*}$::core -min [expr {-$::partition_hold_offset}] [partition_scan_inputs]]
    corner_port_delay set_input_delay [list {*}$::core -min [expr {-$::stream_hold_offset}] [get_ports $::stream_inputs]]
  }
}

# Scan inputs of clk whose net reaches a partition's pin through buffers
proc partition_scan_inputs {} {
  set block [ord::get_db_block]
  set found {}
  foreach port $::core_scan_in {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0 && $port ni $found} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] getName] in $::partition_cells} {
            lappend found $port
            break
          }
          if {[is_buffer_master [$inst getMaster]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# bf_top clock tree settings

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 30

set setup_margin 0
set hold_margin 16

# Partition latency at the slow corner, {min max} over its registers, from
# the partition's own routed clock report
proc partition_latency {cell} {
  set file [open $::partition_dir/$cell/route.clock.rpt]
  set line [gets $file]
  close $file
  regexp {latency_min_ps (\S+) latency_max_ps (\S+)} $line -> low high
  return [list $low $high]
}

proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

# The partitions' clk pins are sinks that carry their insertion delay in
# their views, and the tree builder balances against it. Arrival at every
# flop of both levels then spans the top's own registers and each
# partition's pin plus its internal range.
proc level_clock_tree {} {
  # Each partition's clock pin is driven by the tree's strongest buffer, so
  # that its edge stays within what the partitions' constraints assume (at
  # the stitch's pin 38.5, 26.0 and 18.8 ps at SS, TT and FF). The builder
  # had left a BUFx6f 14 um from that pin, which gave 38.0, 27.6 and 22.4 ps.
  foreach inst [concat [block_instances bf_stitch] [block_instances bf_slice]] {
    set net [[$inst findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[[$driver getMaster] getName] ne $::clock_root_buffer} {
      puts "clock: [$driver getName] to $::clock_root_buffer, at [$inst getName]/clk"
      replace_cell [$driver getName] $::clock_root_buffer
    }
  }

  set sinks [dict get [::clock_arrival::sinks clk] slow]
  set times [lsort -real [dict values $sinks]]
  set low [lindex $times 0]
  set high [lindex $times end]
  set file [open $::run_dir/cts.partitions.rpt w]
  foreach cell {bf_stitch bf_slice} {
    lassign [partition_latency $cell] inside_low inside_high
    foreach inst [block_instances $cell] {
      set name [$inst getName]
      set arrival [pin_arrival $name/clk slow]
      set first [expr {$arrival + $inside_low}]
      set last [expr {$arrival + $inside_high}]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
      set line [format "%s clk pin %.1f ps, flops %.1f to %.1f ps" $name $arrival $first $last]
      puts $line
      puts $file $line
    }
  }
  set line [format "all flops of both levels %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
  puts $line
  puts $file $line
  close $file
}

# Tree of clk, placed by script (trunk.tcl): cells and points
set trunk_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx8_ASAP7_75t_L
set gate_master ICGx4_ASAP7_75t_R
set gate_stages 2
# leaf sizes against the registers' arrivals: the target is the arrival
# that this share of the registers reach
set leaf_target_share 0.8
set leaf_tolerance 3
set leaf_slower {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# The channel data's port registers stand in the east column, whose branch
# reached them 35 to 40 ps after the mean at SS with the fastest standard
# threshold leaves, so low threshold leaves join the choice, and the
# branch cells of a port leaf still late take their low threshold twins
# up to this many levels above it.
set leaf_faster {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set port_branch_levels 4
set trunk_y 18.9
set feed_stages 3
set register_delay_stages 3
set register_tree_depth 7
set leaf_registers 20
set split_gap 5
set island_link 15
set island_max 60
set island_reach 45
set island_runs 6
# the obstacle to tree cells around the partitions, in um beyond them
set obstacle_south 2.5
set obstacle_north 0.6
set obstacle_east 3.5

# The stage script is shared with the partitions, whose layouts must not
# change, so the top builds its tree of clk in front of the builder here;
# the builder then makes only the ring clock's tree.
source $level_dir/trunk.tcl
rename clock_tree_synthesis build_ring_tree
proc clock_tree_synthesis {args} {
  build_clock_trunk
  tune_leaves
  hold_tree
  build_ring_tree {*}$args -clk_nets ring_clk
  report_tree_depth $::run_dir/cts.depth.rpt
}

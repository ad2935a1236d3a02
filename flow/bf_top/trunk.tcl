# The top's clock tree for clk, placed by script (Clock tree in the
# floorplan document): a trunk from the clk pin to the five partition clock
# pins, and a register tree of equal-count bisection whose every register
# sits under the same number of cells, a clock gate counting as two. The
# tree builder makes no part of it.

proc micron {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A tree cell of the given master at a point, snapped to a site and a row,
# driven from a net; returns its own output net
proc trunk_stage {name x y input {master ""}} {
  if {$master eq ""} {
    set master $::trunk_buffer
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site [ord::microns_to_dbu $::site_width]
  set row [ord::microns_to_dbu $::row_height]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] + round(([ord::microns_to_dbu $x] - [$core xMin]) / double($site)) * $site}]
  set bottom [expr {[$core yMin] + round(([ord::microns_to_dbu $y] - [$core yMin]) / double($row)) * $row}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_instances $inst
  return $output
}

# A fixed number of stages from one point to another, evenly spaced, so
# that the stage count does not follow the outline
proc trunk_run {name input from to y count} {
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from + ($to - $from) * $step / double($count)}]
    set net [trunk_stage ${name}_$step $x $y $net]
  }
  return $net
}

# Stages at one point, so that every branch passes as many trunk buffers
proc trunk_pad {name input count x y} {
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set net [trunk_stage ${name}_$step $x $y $net]
  }
  return $net
}

# A sink's place: the middle of its instance
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Two halves cut across the longer side of the sinks' box: at the widest
# gap over split_gap um within the middle half of the count, else at the
# median
proc bisect {sinks} {
  set count [llength $sinks]
  if {$count < 2} {
    return [list $sinks {}]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut [expr {$count / 2}]
  set widest $::split_gap
  for {set k [expr {max(1, $count / 4)}]} {$k <= $count - max(1, $count / 4)} {incr k} {
    set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Groups of sinks linked by steps of at most island_link um; returns them
# largest first
proc sink_groups {sinks} {
  set cell $::island_link
  set grid {}
  set index 0
  foreach sink $sinks {
    dict lappend grid [list [expr {int([lindex $sink 1] / $cell)}] [expr {int([lindex $sink 2] / $cell)}]] $index
    incr index
  }
  set parent {}
  for {set i 0} {$i < [llength $sinks]} {incr i} {
    lappend parent $i
  }
  proc find {parent_var i} {
    upvar $parent_var parent
    while {[lindex $parent $i] != $i} {
      lset parent $i [lindex $parent [lindex $parent $i]]
      set i [lindex $parent $i]
    }
    return $i
  }
  dict for {key members} $grid {
    lassign $key gx gy
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set other [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
        if {![dict exists $grid $other]} {
          continue
        }
        foreach i $members {
          foreach j [dict get $grid $other] {
            if {$j <= $i} {
              continue
            }
            set a [lindex $sinks $i]
            set b [lindex $sinks $j]
            if {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]) <= $cell} {
              set ri [find parent $i]
              set rj [find parent $j]
              if {$ri != $rj} {
                lset parent $ri $rj
              }
            }
          }
        }
      }
    }
  }
  set groups {}
  for {set i 0} {$i < [llength $sinks]} {incr i} {
    dict lappend groups [find parent $i] [lindex $sinks $i]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}

# The box that holds no tree cell: the partitions, the channels between
# them (too narrow for rows), the spine's pin band below them and the
# cleared row above them. {west south east north} in um.
proc obstacle {} {
  if {![info exists ::obstacle_box]} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
      }
    }
    set ::obstacle_box [list \
      [expr {[micron [[[ord::get_db_block] getCoreArea] xMin]] - 1.0}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $::obstacle_south}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $::obstacle_east}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $::obstacle_north}]]
  }
  return $::obstacle_box
}

# A point outside the obstacle, by the nearest way out of it, so that the
# legaliser has no far move to make
proc free_point {x y} {
  lassign [obstacle] west south east north
  if {$x > $west && $x < $east && $y > $south && $y < $north} {
    set ways [list [list [expr {$y - $south}] $x [expr {$south - $::row_height}]] \
      [list [expr {$north - $y}] $x [expr {$north + $::row_height}]] \
      [list [expr {$east - $x}] [expr {$east + $::site_width}] $y]]
    lassign [lindex [lsort -real -index 0 $ways] 0] -> x y
  }
  return [list $x $y]
}

# Corner points of a way from one point to another that keeps out of the
# obstacle: from the spine to the strip north of the partitions it runs
# east of them
proc way {x0 y0 x1 y1} {
  lassign [obstacle] west south east north
  if {($y0 <= $south && $y1 >= $north) || ($y1 <= $south && $y0 >= $north)} {
    set column [expr {$east + 2.0}]
    return [list [list $x0 $y0] [list $column $y0] [list $column $y1] [list $x1 $y1]]
  }
  return [list [list $x0 $y0] [list $x1 $y1]]
}

proc way_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# The point a given length along a way
proc way_point {points along} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set piece [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$along <= $piece || $i == [llength $points] - 1} {
      set fraction [expr {$piece > 0 ? min(1.0, $along / $piece) : 0.0}]
      return [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
    }
    set along [expr {$along - $piece}]
  }
}

# Plan of a register tree over sinks {iterm x y}: a leaf (depth 0) is the
# sinks' middle; a node of depth d has two children of depth d-1, each on
# half the sinks, and stands at the middle between them, so that both
# wires out of it are equally long. Returns {x y children sinks}.
proc plan_tree {sinks depth} {
  if {$depth == 0} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    lassign [free_point $x $y] x y
    return [list $x $y {} $sinks]
  }
  set children {}
  foreach half [bisect $sinks] {
    if {[llength $half]} {
      lappend children [plan_tree $half [expr {$depth - 1}]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 0}]] / [llength $children]}]
  set y [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / [llength $children]}]
  lassign [free_point $x $y] x y
  return [list $x $y $children $sinks]
}

# Cells of a planned tree: one buffer a node, leaves of the leaf master;
# returns the net of each node by its path, so that clock gates can hang
# on a node of a given depth
proc build_tree {name plan input depth} {
  lassign $plan x y children sinks
  set master [expr {$depth == 0 ? $::leaf_buffer : $::trunk_buffer}]
  set net [trunk_stage $name $x $y $input $master]
  set nodes [list [list $depth $x $y $net]]
  if {$depth == 0} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::tree_leaves [list $name [llength $sinks]]
  } else {
    foreach child $children side {0 1} {
      if {$child ne ""} {
        set nodes [concat $nodes [build_tree ${name}$side $child $net [expr {$depth - 1}]]]
      }
    }
  }
  return $nodes
}

# The nearest node of a depth to a point: {net distance}
proc nearest_node {nodes depth x y} {
  set best ""
  set best_distance 0
  foreach node $nodes {
    lassign $node node_depth node_x node_y net
    if {$node_depth == $depth} {
      set distance [way_length [way $node_x $node_y $x $y]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set ::trunk_instances {}
  set ::tree_leaves {}
  set clock [$block findNet clk]

  # Sinks on the clk net
  set pins {}
  set gates {}
  set flops {}
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $::partition_cells} {
      set box [$iterm getBBox]
      dict set pins $iterm [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } else {
      lappend flops [concat [list $iterm] [sink_point $iterm]]
    }
  }
  if {[dict size $pins] != 5} {
    error "clock trunk: expected five partition clock pins, found [dict size $pins]"
  }

  # Each partition's pin is a point of the trunk, and the middle one splits it.
  set pin_points [lsort -real [dict values $pins]]
  set split [lindex $pin_points 2]

  # Feeder from the clk pin to the split
  set port [$block findBTerm clk]
  set port_y [micron [[$port getBBox] yMin]]
  set root [trunk_stage clk_trunk_root 1.08 $port_y $clock]
  set feed [trunk_run clk_trunk_feed $root 1.08 $split $::trunk_y $::feed_stages]

  # Partition arms: one stage from the split to each neighbour's pin, one
  # more to the outer pins, pads at the nearer pins and at the split's own,
  # then a tap under each pin. Every pin passes as many cells, and a pad
  # stands off its pin by half the wire that its way lacks against the
  # outer pins', so that every way has about as much wire.
  set pin_y [expr {$::spine_height - $::row_height * 12}]
  lassign $pin_points outer_west near_west middle near_east outer_east
  set wire [expr {max(abs($split - $near_west) + abs($near_west - $outer_west), \
    abs($near_east - $split) + abs($outer_east - $near_east))}]
  set west [trunk_run clk_trunk_west $feed $split $near_west $::trunk_y 1]
  set east [trunk_run clk_trunk_east $feed $split $near_east $::trunk_y 1]
  set near_west_off [expr {($wire - abs($split - $near_west)) / 2.0}]
  set near_east_off [expr {($wire - abs($near_east - $split)) / 2.0}]
  set split_off [expr {$wire / 2.0}]
  set split_way [trunk_stage clk_trunk_split_pad_1 [expr {$split + $split_off}] $::trunk_y $feed]
  set arms [dict create \
    $outer_west [trunk_run clk_trunk_west_out $west $near_west $outer_west $::trunk_y 1] \
    $near_west [trunk_stage clk_trunk_west_pad_1 [expr {$near_west + $near_west_off}] $::trunk_y $west] \
    $middle [trunk_stage clk_trunk_split_pad_2 $split $::trunk_y $split_way] \
    $near_east [trunk_stage clk_trunk_east_pad_1 [expr {$near_east - $near_east_off}] $::trunk_y $east] \
    $outer_east [trunk_run clk_trunk_east_out $east $near_east $outer_east $::trunk_y 1]]
  dict for {iterm pin_x} $pins {
    set name clk_tap_[[$iterm getInst] getName]
    set tap [trunk_stage $name $pin_x $pin_y [dict get $arms $pin_x]]
    $iterm disconnect
    $iterm connect $tap
    puts [format "clock trunk: %s at x = %.1f um, %d cells from the clk pin" [[$iterm getInst] getName] $pin_x \
      [expr {1 + $::feed_stages + 2 + 1}]]
  }
  puts [format "clock trunk: %.1f um of wire to each partition pin's tap, pads off by %.1f (split), %.1f (west), %.1f (east) um" \
    $wire $split_off $near_west_off $near_east_off]

  # Register tree: from the split to the middle of the registers, a delay,
  # then the bisection tree down to leaves of about 20 registers. Small
  # groups apart from the rest (islands) get trees of their own.
  set groups [sink_groups $flops]
  set body [lindex $groups 0]
  set islands {}
  foreach group [lrange $groups 1 end] {
    if {[llength $group] < $::island_max} {
      lappend islands $group
    } else {
      set body [concat $body $group]
    }
  }
  set plan [plan_tree $body $::register_tree_depth]
  lassign $plan tree_x tree_y
  set delayed [trunk_run clk_trunk_middle $feed $split $tree_x $::trunk_y 1]
  set delayed [trunk_pad clk_trunk_delay $delayed $::register_delay_stages $tree_x $::trunk_y]
  set nodes [build_tree clk_tree_ $plan $delayed $::register_tree_depth]
  set register_cells [expr {1 + $::feed_stages + 1 + $::register_delay_stages + $::register_tree_depth + 1}]
  puts [format "clock trunk: %d registers under %d leaves, %d cells from the clk pin" \
    [llength $body] [llength $::tree_leaves] $register_cells]

  # An island's tree is as deep as its count needs; a run of stages reaches
  # it from the nearest node at the depth that gives its registers as many
  # cells as the others, with one stage more for each island_reach um of its way.
  set number 0
  foreach island $islands {
    set depth [expr {max(0, int(ceil(log([llength $island] / double($::leaf_registers)) / log(2) - 1e-9)))}]
    set island_plan [plan_tree $island $depth]
    lassign $island_plan x y
    for {set run 0} {$run <= $::island_runs} {incr run} {
      lassign [nearest_node $nodes [expr {$depth + 1 + $run}] $x $y] net distance
      if {$net ne "" && $distance <= $::island_reach * ($run + 1)} {
        break
      }
    }
    set run [expr {min($run, $::island_runs)}]
    lassign [nearest_node $nodes [expr {$depth + 1 + $run}] $x $y] net distance
    if {$net eq ""} {
      error "clock trunk: no tree node for an island of [llength $island] registers at $x, $y"
    }
    set from_net $net
    set from [lsearch -inline -exact -index 3 $nodes $net]
    lassign $from -> from_x from_y
    set points [way $from_x $from_y $x $y]
    for {set step 1} {$step <= $run} {incr step} {
      lassign [way_point $points [expr {[way_length $points] * $step / double($run + 1)}]] px py
      lassign [free_point $px $py] px py
      set net [trunk_stage clk_island${number}_run_$step $px $py $net]
    }
    build_tree clk_island${number}_ $island_plan $net $depth
    puts [format "clock trunk: island of %d registers at %.1f, %.1f um, %d levels, %d run stages from %s (%.1f um)" \
      [llength $island] $x $y $depth $run [$from_net getName] $distance]
    incr number
  }

  # A clock gate moves to the middle of its registers and stands in for the
  # root of their bisection tree, whose leaves take about as many registers
  # as the others'. It hangs on the nearest node of the register tree at the
  # depth where its registers pass as many tree stages as every other
  # register, the gate counting as gate_stages of them, since its delay is
  # about that of two tree buffers (gated registers came 50 ps late when it
  # counted as one). (Left where placement put it, by its enable's logic,
  # 215 um from its registers, it clocked them 130 ps late.)
  foreach iterm $gates {
    set inst [$iterm getInst]
    set output [[$inst findITerm GCLK] getNet]
    set gated {}
    foreach other [$output getITerms] {
      if {[$other isInputSignal]} {
        lappend gated [concat [list $other] [sink_point $other]]
      }
    }
    set depth [expr {int(ceil(log([llength $gated] / double($::leaf_registers)) / log(2) - 1e-9))}]
    set hang [expr {$::gate_stages + $depth}]
    if {$depth < 1 || $hang > $::register_tree_depth} {
      error "clock trunk: [$inst getName] with [llength $gated] registers fits no node of the register tree"
    }
    # The gate drives two wires of its tree's first level, as a trunk
    # buffer does: the flow's gate drives them 40 to 70 ps slower.
    if {[[$inst getMaster] getName] ne $::gate_master} {
      $inst swapMaster [[ord::get_db] findMaster $::gate_master]
    }
    set gate_plan [plan_tree $gated $depth]
    lassign $gate_plan gate_x gate_y children
    set site [ord::microns_to_dbu $::site_width]
    set row [ord::microns_to_dbu $::row_height]
    set core [[ord::get_db_block] getCoreArea]
    $inst setLocation \
      [expr {[$core xMin] + round(([ord::microns_to_dbu $gate_x] - [$core xMin]) / double($site)) * $site}] \
      [expr {[$core yMin] + round(([ord::microns_to_dbu $gate_y] - [$core yMin]) / double($row)) * $row}]
    lassign [nearest_node $nodes $hang $gate_x $gate_y] best best_distance
    $iterm disconnect
    $iterm connect $best
    set index [lsearch -exact $gates $iterm]
    foreach child $children side {0 1} {
      if {$child ne ""} {
        build_tree clk_gate${index}_$side $child $output [expr {$depth - 1}]
      }
    }
    puts [format "clock trunk: gate %s at %.1f, %.1f um on %s (%.1f um away), %d registers under %d levels" \
      [$inst getName] $gate_x $gate_y [$best getName] $best_distance [llength $gated] $depth]
  }

  detailed_placement
}

# Repair leaves the tree as it stands.
proc hold_tree {} {
  foreach inst $::trunk_instances {
    $inst setDoNotTouch 1
  }
}

# Cells from the clk pin to every sink of the clk tree, by kind of sink,
# counted through buffers, inverters and clock gates
proc report_tree_depth {file_name} {
  set block [ord::get_db_block]
  set depths {}
  set front [list [list [$block findNet clk] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_buffer $inst] || [string match ICG* [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [list [$other getNet] [expr {$depth + 1}]]
            }
          }
        } else {
          set kind [expr {[$master isBlock] ? "partition clock pins" : "registers"}]
          dict lappend depths $kind $depth
        }
      }
    }
    set front $next
  }
  set file [open $file_name w]
  dict for {kind list} $depths {
    set line [format "%s: %d sinks, %d to %d cells from the clk pin" $kind [llength $list] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
    puts "clock depth: $line"
    puts $file $line
  }
  close $file
}

# Mean arrival at the slow corner over a leaf's registers
proc leaf_arrival {inst} {
  set times {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] slow]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Registers that capture from an input port or launch to an output port,
# through logic or not: the ports' budgets count from the registers' mean
# arrival, so these are held near it
proc io_register_names {} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|scan_en|test_mode|scan_in.*|rst_n|ring_rst_n)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set names {}
  foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set names [string map {\\ {}} [get_full_name $inst]] 1
  }
  return $names
}

# Leaves sized against the registers' arrivals, once the tree stands: the
# wires of the tree differ where registers lie far apart (the east column,
# the islands), so a leaf earlier than its target by more than
# leaf_tolerance takes the slower size closest to it, and a later one the
# faster. The target is the arrival that leaf_target_share of the registers
# reach; a leaf with a register on a port path then goes to the registers'
# mean arrival, from which the port budgets count. Sizes change, the
# tree's stages do not.
proc tune_leaf {inst target} {
  set time [leaf_arrival $inst]
  if {abs($time - $target) <= $::leaf_tolerance} {
    return 0
  }
  set masters [expr {$time < $target ? $::leaf_slower : $::leaf_faster}]
  set best [[$inst getMaster] getName]
  set best_off [expr {abs($time - $target)}]
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set off [expr {abs([leaf_arrival $inst] - $target)}]
    if {$off < $best_off} {
      set best $master
      set best_off $off
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return [expr {$best ne $::leaf_buffer}]
}

proc leaf_spread {leaves} {
  set times {}
  foreach leaf $leaves {
    set time [leaf_arrival [lindex $leaf 0]]
    for {set i 0} {$i < [lindex $leaf 1]} {incr i} {
      lappend times $time
    }
  }
  return [lsort -real $times]
}

# A leaf's tree cells upstream, nearest first, up to a number of levels;
# a clock gate or a cell outside the tree ends the chain
proc leaf_ancestors {inst levels} {
  set chain {}
  set cell $inst
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [[[$cell findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $::trunk_instances $driver] < 0 || [$driver findITerm A] eq "NULL"} {
      break
    }
    lappend chain $driver
    set cell $driver
  }
  return $chain
}

# A port leaf still late after sizing waits on its branch's wires, which in
# the east column run up and down the column from node to node. The
# branch's cells then take their low-threshold twins, nearest first, while
# the leaf stays late and each swap brings it closer.
proc speed_port_branch {inst target} {
  set swapped 0
  foreach cell [leaf_ancestors $inst $::port_branch_levels] {
    set late [expr {[leaf_arrival $inst] - $target}]
    if {$late <= $::leaf_tolerance} {
      break
    }
    set name [[$cell getMaster] getName]
    set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
    if {$twin eq "NULL" || [string match *_SL $name]} {
      continue
    }
    $cell swapMaster $twin
    if {[leaf_arrival $inst] - $target < $late} {
      incr swapped
    } else {
      $cell swapMaster [[ord::get_db] findMaster $name]
    }
  }
  return $swapped
}

proc tune_leaves {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set io [io_register_names]
  set leaves {}
  set io_leaves {}
  foreach leaf $::tree_leaves {
    set inst [$block findInst [lindex $leaf 0]]
    lappend leaves [list $inst [lindex $leaf 1]]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $io [string map {\\ {}} [[$iterm getInst] getName]]]} {
        lappend io_leaves $inst
        break
      }
    }
  }
  set before [leaf_spread $leaves]
  set target [lindex $before [expr {int($::leaf_target_share * ([llength $before] - 1))}]]
  set sized 0
  foreach leaf $leaves {
    if {[lindex $leaf 0] ni $io_leaves} {
      incr sized [tune_leaf [lindex $leaf 0] $target]
    }
  }
  set middle [leaf_spread $leaves]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  foreach inst $io_leaves {
    incr sized [tune_leaf $inst $mean]
  }
  set branch_cells 0
  foreach inst $io_leaves {
    set swapped [speed_port_branch $inst $mean]
    if {$swapped > 0} {
      incr branch_cells $swapped
      tune_leaf $inst $mean
    }
  }
  set after [leaf_spread $leaves]
  puts [format "clock trunk: %d of %d leaves sized, to %.1f ps at SS, %d leaves with port registers to the mean %.1f ps, %d branch cells of theirs in low threshold; registers %.1f to %.1f ps before, %.1f to %.1f ps after" \
    $sized [llength $leaves] $target [llength $io_leaves] $mean $branch_cells [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
}

# Clock trunk of the top, from the clk pin to the partitions and the taps

proc micron {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A trunk buffer at a point of the spine, driven from a net, and its own
# output net
proc trunk_stage {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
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

# Stages from one point to another along the spine, none farther apart than
# the trunk's reach; returns the last stage's net and the stage count
proc trunk_run {name input from to y} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $::trunk_reach - 1e-9)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from + ($to - $from) * $step / double($count)}]
    set net [trunk_stage ${name}_$step $x $y $net]
  }
  return [list $net $count]
}

# Stages at one point, so that every branch passes as many trunk buffers
proc trunk_pad {name input count x y} {
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set net [trunk_stage ${name}_$step $x $y $net]
  }
  return $net
}

# One arm of the trunk from the split out to its points, given from the
# split outwards. Returns each point's net and the stages to it.
proc trunk_arm {name input split points y} {
  set arm {}
  set net $input
  set x $split
  set stages 0
  foreach point $points {
    lassign [trunk_run ${name}_[llength $arm] $net $x $point $y] net count
    incr stages $count
    lappend arm [list $point $net $stages]
    set x $point
  }
  return $arm
}

proc nearest_end {ends x} {
  set nearest [lindex [dict keys $ends] 0]
  foreach end [dict keys $ends] {
    if {abs($end - $x) < abs($nearest - $x)} {
      set nearest $end
    }
  }
  return $nearest
}

proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set ::trunk_instances {}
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
      lappend flops $iterm
    }
  }
  if {[dict size $pins] != 5} {
    error "clock trunk: expected five partition clock pins, found [dict size $pins]"
  }

  # Each partition's pin is a point of the trunk, and the middle one splits it.
  set pin_points [lsort -real [dict values $pins]]
  set split [lindex $pin_points 2]
  set west_points [lreverse [lrange $pin_points 0 1]]
  set east_points [lrange $pin_points 3 end]

  # Feeder from the clk pin to the split
  set port [$block findBTerm clk]
  set port_y [micron [[$port getBBox] yMin]]
  set root [trunk_stage clk_trunk_root 1.08 $port_y $clock]
  lassign [trunk_run clk_trunk_feed $root 1.08 $split $::trunk_y] feed feed_stages

  # Partition trunk
  set points [concat \
    [list [list $split $feed 0]] \
    [trunk_arm clk_trunk_west $feed $split $west_points $::trunk_y] \
    [trunk_arm clk_trunk_east $feed $split $east_points $::trunk_y]]
  set deepest [tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]]
  set pin_y [expr {$::spine_height - $::row_height * 12}]
  foreach point $points {
    lassign $point x net stages
    dict for {iterm pin_x} $pins {
      if {abs($pin_x - $x) < 1.0} {
        set name clk_tap_[[$iterm getInst] getName]
        set pads [expr {max(0, 2 * ($deepest - $stages) - 1)}]
        set net [trunk_pad ${name}_pad $net $pads $x $::trunk_y]
        set tap [trunk_stage $name $pin_x $pin_y $net]
        $iterm disconnect
        $iterm connect $tap
        puts [format "clock trunk: %s at x = %.1f um, %d stages" [[$iterm getInst] getName] $pin_x [expr {$feed_stages + $stages + $pads + 2}]]
      }
    }
  }

  # Register trunk: a delay at the middle of the outline, then an H along
  # the spine, whose four ends are the taps of the top's own registers
  set core [$block getCoreArea]
  set west [micron [$core xMin]]
  set width [expr {[micron [$core xMax]] - $west}]
  set middle [expr {$west + $width / 2.0}]
  lassign [trunk_run clk_trunk_middle $feed $split $middle $::register_trunk_y] delayed
  set early [trunk_pad clk_trunk_delay_early $delayed $::gate_delay_stages $middle $::register_trunk_y]
  set delayed [trunk_pad clk_trunk_delay $early [expr {$::register_delay_stages - $::gate_delay_stages}] \
    $middle $::register_trunk_y]
  set ends {}
  foreach side {-1 1} half_name {west east} {
    set half [expr {$middle + $side * $width / 4.0}]
    lassign [trunk_run clk_trunk_$half_name $delayed $middle $half $::register_trunk_y] half_net half_stages
    foreach part {-1 1} end_name {west east} {
      set end [expr {$half + $part * $width / 8.0}]
      dict set ends $end [list $half_net $half_name$end_name]
    }
  }

  # Each register goes to the nearest end that holds a share of them, so
  # that no tap gets a shallower leaf tree than the others.
  set ends_by_count {}
  foreach iterm $flops {
    set box [[$iterm getInst] getBBox]
    dict lappend ends_by_count [nearest_end $ends [micron [expr {([$box xMin] + [$box xMax]) / 2}]]] $iterm
  }
  dict for {end members} $ends_by_count {
    if {[llength $members] < $::tap_min_registers} {
      dict unset ends $end
    }
  }
  set groups {}
  foreach iterm $flops {
    set box [[$iterm getInst] getBBox]
    dict lappend groups [nearest_end $ends [micron [expr {([$box xMin] + [$box xMax]) / 2}]]] $iterm
  }

  set taps {}
  dict for {end place} $ends {
    lassign $place half_net name
    set members [dict get $groups $end]
    set ys [lmap iterm $members {micron [[[$iterm getInst] getBBox] yMin]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tap [trunk_stage clk_tap_$name $end $y $half_net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend taps [$tap getName]
    puts [format "clock trunk: tap %s at x = %.1f um, %d registers, %d stages" $name $end [llength $members] \
      [expr {$feed_stages + 1 + $::register_delay_stages + $half_stages + 2}]]
  }

  # A clock gate hangs on the delay, ahead of the registers by its own
  # delay and the tree behind it, which the builder does not balance.
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $early
    puts [format "clock trunk: gate %s after %d delay stages" [[$iterm getInst] getName] $::gate_delay_stages]
  }

  # Nets behind the clock gates get their trees from the builder too.
  foreach iterm $gates {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend taps [[$other getNet] getName]
      }
    }
  }
  detailed_placement
  return $taps
}

# Scan insertion by odb: swap flops for SDFH twins, stitch chains by location

set scan_twins {
  DFFHQNx1 {SDFHx1 QN}
  DFFHQNx2 {SDFHx2 QN}
  DFFHQNx3 {SDFHx3 QN}
  DFFHQx4  {SDFHx4 Q}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc inst_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Flops fed by an asynchronously cleared flop, and the flop after those,
# form the back half of a reset synchronizer and stay off the chains.
proc reset_synchronizer_flops {} {
  set block [ord::get_db_block]
  set held {}
  set front {}
  foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      lappend front $inst
    }
  }
  for {set stage 0} {$stage < 2} {incr stage} {
    set next {}
    foreach inst $front {
      set net [inst_pin_net $inst QN]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getType] eq "CORE"
            && [string match DFF* [[$load getMaster] getName]]} {
          lappend next $load
          dict set held [$load getName] 1
        }
      }
    }
    set front $next
  }
  return [dict keys $held]
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set held [reset_synchronizer_flops]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    if {![dict exists $::scan_twins $base] || [lsearch -exact $held [$inst getName]] >= 0} {
      continue
    }
    lassign [dict get $::scan_twins $base] scan_base output
    set master [$db findMaster ${scan_base}${suffix}]

    set name [$inst getName]
    set clock [inst_pin_net $inst CLK]
    set data [inst_pin_net $inst D]
    set out [inst_pin_net $inst $output]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SE] connect $scan_enable
    if {$out ne "NULL"} {
      [$scan findITerm QN] connect $out
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $held] reset synchronizer flops kept"
}

# The port that a flop's clock comes from, through buffers and clock gates
proc clock_source {inst} {
  set net [inst_pin_net $inst CLK]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach pin {CLK A} {
      set next [inst_pin_net $driver $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    set net $next
  }
  return ""
}

proc inst_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Die edge nearest to a point
proc nearest_edge {x y} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    west [expr {$x - [ord::dbu_to_microns [$die xMin]]}] \
    east [expr {[ord::dbu_to_microns [$die xMax]] - $x}] \
    south [expr {$y - [ord::dbu_to_microns [$die yMin]]}] \
    north [expr {[ord::dbu_to_microns [$die yMax]] - $y}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# A flop's place as {depth across}: depth grows away from the edge that
# holds the scan pins, across runs along it.
proc edge_coordinates {inst edge} {
  lassign [inst_location $inst] x y
  return [edge_coordinates_xy $x $y $edge]
}

proc edge_coordinates_xy {x y edge} {
  switch $edge {
    south { return [list $y $x] }
    north { return [list [expr {-$y}] $x] }
    west  { return [list $x $y] }
    east  { return [list [expr {-$x}] $y] }
  }
}

# Flops of one strip, ordered out from the pin edge and back: the half
# nearer the chain's scan_in goes out, the other half comes back, so both
# ends of the chain lie at the edge.
proc out_and_back {insts edge band in_across} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[edge_coordinates $inst $edge] $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set near [lrange $keyed 0 [expr {$half - 1}]]
  set far [lrange $keyed $half end]
  set far_across [lindex $keyed end 1]
  set near_across [lindex $keyed 0 1]
  if {abs($in_across - $far_across) < abs($in_across - $near_across)} {
    lassign [list $far $near] near far
  }

  set ordered {}
  foreach part [list $near $far] direction {1 -1} {
    set banded {}
    foreach item $part {
      lassign $item depth across inst
      set row [expr {int($depth / $band)}]
      set along [expr {$row % 2 ? -$across : $across}]
      lappend banded [list [expr {$direction * $row}] $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc bad_chain_end {inst sync_pattern} {
  if {[string match $sync_pattern [$inst getName]]} {
    return 1
  }
  set net [inst_pin_net $inst QN]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# chains: list of {clock port, number of chains, first scan port index}
proc scan_stitch {chains {band 10.0} {longest 2000} {sync_pattern *meta*}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_source $inst] $inst
    }
  }

  foreach chain_set $chains {
    lassign $chain_set clock count first
    if {![dict exists $flops $clock]} {
      error "scan: no flops on clock $clock"
    }
    set members_all [dict get $flops $clock]
    set total [llength $members_all]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $longest} {
      error "scan: $total flops on $clock need chains longer than $longest"
    }

    # Strips across the pin edge, one a chain, taken in the order of the
    # chains' scan_out pins along that edge
    lassign [port_location "scan_out\[$first\]"] pin_x pin_y
    set edge [nearest_edge $pin_x $pin_y]
    set keyed {}
    foreach inst $members_all {
      lappend keyed [list [lindex [edge_coordinates $inst $edge] 1] $inst]
    }
    set by_across [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set pins {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      lassign [port_location "scan_out\[$index\]"] x y
      lappend pins [list [lindex [edge_coordinates_xy $x $y $edge] 1] $chain]
    }
    set strip_of {}
    set strip 0
    foreach item [lsort -real -index 0 $pins] {
      dict set strip_of [lindex $item 1] $strip
      incr strip
    }

    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set strip [dict get $strip_of $chain]
      set strip_members [lrange $by_across [expr {$strip * $length}] [expr {($strip + 1) * $length - 1}]]
      lassign [port_location "scan_in\[$index\]"] in_x in_y
      set in_across [lindex [edge_coordinates_xy $in_x $in_y $edge] 1]
      set members [out_and_back $strip_members $edge $band $in_across]

      # The chain ends on the flop nearest its scan_out pin, so that the
      # path to the port stays short.
      lassign [port_location "scan_out\[$index\]"] out_x out_y
      set best -1
      for {set k [expr {[llength $members] - 1}]} {$k >= [expr {[llength $members] / 2}]} {incr k -1} {
        set inst [lindex $members $k]
        if {[bad_chain_end $inst $sync_pattern]} {
          continue
        }
        lassign [inst_location $inst] x y
        set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      if {$best >= 0 && $best != [llength $members] - 1} {
        set members [concat [lreplace $members $best $best] [list [lindex $members $best]]]
      }

      set index [expr {$first + $chain}]
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set out [inst_pin_net $inst QN]
        if {$out eq "NULL"} {
          set out [odb::dbNet_create $block "scan_q_[$inst getId]"]
          [$inst findITerm QN] connect $out
        }
        set previous $out
      }
      connect_scan_out "scan_out\[$index\]" $previous
      puts "scan: chain $index on $clock, [llength $members] flops"
    }
  }
}

# The RTL ties scan outputs low until the chains exist: drop the tie.
proc connect_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set users 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr users
        }
      }
      if {$users == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Every scan input must reach only scan flops' SI pins and partitions'
# scan_in pins, through buffers. The functional SDC's false path on the
# scan inputs rests on this.
proc check_scan_inputs {} {
  set block [ord::get_db_block]
  set checked 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend nets [inst_pin_net $inst Y]
        } elseif {([string match SDFH* $master] && $pin eq "SI")
                  || ([string match {bf_s*} $master] && [string match {scan_in*} $pin])} {
          incr checked
        } else {
          error "scan: [$bterm getName] reaches $master [$inst getName]/$pin"
        }
      }
    }
  }
  puts "scan: the scan inputs reach $checked scan pins and nothing else"
}

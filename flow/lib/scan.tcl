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

# Order flops along horizontal bands, east and west in turn
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_location $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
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
    set ordered [serpentine [dict get $flops $clock] $band]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $longest} {
      error "scan: $total flops on $clock need chains longer than $longest"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

      # A chain must not end on a synchronizer's first stage, because
      # scan_out would then carry a metastable value in capture, nor on a
      # flop that already drives a port.
      set last [expr {[llength $members] - 1}]
      for {set k $last} {$k > 0 && [bad_chain_end [lindex $members $k] $sync_pattern]} {incr k -1} {}
      if {$k != $last} {
        set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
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

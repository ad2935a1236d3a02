# Port buffers
#
# Every port that switches meets only buffers: an input drives nothing
# but buffers, and an output is driven by one. Clock ports are left to the
# tree, which starts at its root buffer.

set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_ports {clk ring_clk}

proc is_buffer_master {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# Pins across a port's net from the port: the loads of an input, the
# driver of an output. Tie cells and power pins are not on signal nets.
proc port_partners {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set partners {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend partners $iterm
    }
  }
  foreach other [$net getBTerms] {
    if {$other ne $bterm} {
      lappend partners $other
    }
  }
  return $partners
}

# Ports whose net reaches a pin other than a buffer's
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $::clock_ports || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach partner [port_partners $bterm] {
      if {[string match *dbBTerm* $partner] || ![is_buffer_master [[$partner getInst] getMaster]]} {
        lappend bare $name
        break
      }
    }
  }
  return $bare
}

# A port that is still bare after buffer_ports (inputs under case analysis
# are left out by it) gets a buffer of its own, placed at the port.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name [bare_ports] {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell $::port_buffer_cell -net [[$bterm getNet] getName] \
      -location [list $x $y] -buffer_name port_buf_$count -net_name port_net_$count
    incr count
  }
  return $count
}

# Every switching port meets buffers only: called after each stage that
# may edit the netlist.
proc check_port_buffers {stage} {
  set bare [bare_ports]
  if {[llength $bare] > 0} {
    error "$stage: ports that meet logic without a buffer: $bare"
  }
  puts "$stage: every switching port meets buffers only"
}

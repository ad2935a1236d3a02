# Outline and power grid of a hardened partition

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap {value step {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $step) * $step}]
}

# Standard cell and macro area of the linked netlist, in um2. Flops count
# at the size of the scan twin that replaces them after the floorplan.
proc netlist_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]
        && [dict exists $::scan_twins $base]} {
      set master [$db findMaster [lindex [dict get $::scan_twins $base] 0]$suffix]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Width at the shared partition height that gives the planned utilization
proc partition_outline {} {
  lassign [netlist_area] cells macros
  set margin $::partition_margin
  set core_height [expr {$::partition_height - 2 * $margin}]
  set die_width [dict get $::partition_widths $::level]
  set core_width [expr {$die_width - 2 * $margin}]
  set utilization [expr {($cells + $macros) / ($core_width * $core_height)}]
  set planned [expr {($cells + $macros) / $::partition_utilization / $core_height + 2 * $margin}]
  puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%% (%.3f um wide at %.0f%%)" \
    $die_width $::partition_height $cells $macros [expr {100 * $utilization}] $planned [expr {100 * $::partition_utilization}]]

  initialize_floorplan \
    -die_area [list 0 0 $die_width $::partition_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$::partition_height - $margin}]] \
    -site asap7sc7p5t
  source $::platform_dir/openRoad/make_tracks.tcl
  return [list $die_width $::partition_height]
}

# Memory x on the site grid and in the phase of the M5 tracks that reaches
# its M4 pins. Columns off this phase left some 1,300 spacing faults along
# their pins in detailed routing; the columns on it routed clean. Mirrored
# memories move east and the others west, so that columns standing back to
# back only move apart.
proc memory_x {x orientation} {
  set phase [expr {$orientation eq "MY" ? 0.024 : 0.042}]
  set step [expr {$orientation eq "MY" ? 1 : -1}]
  set k [expr {$orientation eq "MY" ? int(ceil($x / $::site_width - 1e-9)) : int(floor($x / $::site_width + 1e-9))}]
  while {abs(fmod($k * $::site_width, 0.048) - $phase) > 1e-6} {
    incr k $step
  }
  return [expr {$k * $::site_width}]
}

proc block_instances {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  set block [ord::get_db_block]
  set sorted {}
  foreach name [lsort -dictionary [lmap inst $found {$inst getName}]] {
    lappend sorted [$block findInst $name]
  }
  return $sorted
}

proc supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails on M1 and M2, straps on M5 and M6, block pins on M6. The memories'
# supply pins are M4 bars across their width, so a macro grid puts denser
# M5 straps over them.
proc partition_grid {} {
  supply_connections

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::m5_pitch -offset $::m5_offset
  add_pdn_stripe -grid core -layer M6 -width $::m6_width -spacing $::m6_spacing -pitch $::strap_pitch -offset $::m6_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  memory_edge_straps

  define_pdn_grid -name memories -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
    -halo $::macro_halo -voltage_domains CORE
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}

  pdngen
}

# Rows that end at a memory column's halo end where the memories' clock
# pins and their leaf buffers are. A rail end up to a strap pitch from the
# nearest M5 strap dropped 3.8 mV there (0.54%), so each such row end gets
# a strap pair of its own, unless a regular pair is already close.
proc memory_edge_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set pair 0.312
  set inset 0.3
  set half 0.06
  set near 0.7

  # Row ends away from the core's sides, as the centre of the pair's first
  # strap and the side the row lies on. The pair stands a little inside the
  # row, since the memories' own straps in the halo cut a strap too close.
  set edges {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {$left > $core_left + 0.5} {
      dict set edges [format %.3f [expr {$left + $inset + $half}]] 1
    }
    if {$right < $core_right - 0.5} {
      dict set edges [format %.3f [expr {$right - $inset - $pair + $half}]] -1
    }
  }

  # A pair is left out where a regular pair already lies close inside the
  # row, or between it and the row end.
  dict for {start inward} $edges {
    set offset [expr {$start - $core_left}]
    set before [expr {fmod($offset - $::m5_offset, $::m5_pitch)}]
    set after [expr {$::m5_pitch - $before}]
    set inside [expr {$inward > 0 ? $after : $before}]
    set outside [expr {$inward > 0 ? $before : $after}]
    if {$inside < $near || $outside < $inset + $pair} {
      continue
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -offset $offset \
      -pitch $::m5_pitch -number_of_straps 1 -starts_with GROUND
  }
}

proc partition_taps {} {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::macro_halo \
    -halo_width_y $::macro_halo
}

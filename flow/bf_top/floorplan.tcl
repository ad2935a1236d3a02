# bf_top floorplan: stitch at the west end, four slices east of it, the
# spine along the south and the ingress column at the east edge

source $flow_dir/lib/pins.tcl

set db [ord::get_db]
set stitch_master [$db findMaster bf_stitch]
set slice_master [$db findMaster bf_slice]
set stitch_width [ord::dbu_to_microns [$stitch_master getWidth]]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set partition_row [ord::dbu_to_microns [$stitch_master getHeight]]

# Outline
# The first revision is twice as wide as tall. The second gives the east
# strip to the neighbor and keeps the height.
set die_height [expr {$spine_height + $partition_row + $north_margin}]
set full_width [snap [expr {2 * $die_height}] [expr {2 * $site_width}]]
set strip_x [snap_down [expr {(1.0 - $east_strip_share) * $full_width}] [expr {2 * $site_width}]]
set die_width [env_or TOP_DIE_WIDTH [expr {$revision == 2 ? $strip_x : $full_width}]]
set core_margin 1.08
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
set stitch [block_instances bf_stitch]
set slices [block_instances bf_slice]
if {[llength $stitch] != 1 || [llength $slices] != 4} {
  error "bf_top: expected one stitch and four slices"
}
set stitch_x $west_margin
place_macro -macro_name [$stitch getName] -location [list $stitch_x $spine_height] -orientation R0
set x [expr {$stitch_x + $stitch_width + $channel_width}]
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $spine_height] -orientation R0
  set x [expr {$x + $slice_width + $channel_width}]
}
set partitions_east [expr {$x - $channel_width}]

# Rows cleared from the core's west edge to the last slice's channel, kept
# east of it for the ingress
proc clear_rows {low high east} {
  set block [ord::get_db_block]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set east [ord::microns_to_dbu $east]
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y < $low || $y >= $high} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set row_x [lindex [$row getOrigin] 0]
    set skipped [expr {($east - $row_x + $spacing - 1) / $spacing}]
    set count [expr {[$row getSiteCount] - $skipped}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$row_x + $skipped * $spacing}] $y $orient $direction $count $spacing
  }
}

# The top's wires reach the partitions' south pins through a band of the
# spine with no rows. A placement blockage does not keep repair buffers
# out: with a soft one, the band's top row came out the densest of the
# spine. Without rows the band also has no rails, which leaves M2 to the
# wires. Above the partitions one row is cleared as a halo, and the three
# rows over it hold the vox_* hold buffers next to their pins. The rows
# kept east of the slices start where the row cutting's halo ends, because
# rows that run up to the last slice's corners put their rails onto it.
set pin_band 2.16
set partitions_north [expr {$spine_height + $partition_row}]
set rows_east [expr {$partitions_east + $channel_width / 2.0 + $site_width}]
clear_rows [expr {$spine_height - $pin_band}] $spine_height $rows_east
clear_rows $partitions_north [expr {$partitions_north + $row_height}] $rows_east

set ingress_room [expr {$strip_x - $partitions_east - $channel_width}]
puts [format "outline %.3f x %.3f um, east strip from x = %.3f, ingress room in the second revision %.3f um" \
  $die_width $die_height $strip_x $ingress_room]
if {$ingress_room < $ingress_width} {
  error "bf_top: the second revision leaves $ingress_room um for the ingress"
}

# Pins
# Every pin stands where the block's pin definition puts it, and the
# partitions' pins follow the top's. An east pin's x counts from the east
# edge, so the second revision moves the ch_* pins west with the edge at
# their heights.
set definition [read_pin_definition $::env(PIN_DEFINITION)]
set ports [signal_port_names]
foreach name $ports {
  if {![dict exists $definition $name]} {
    error "bf_top: port $name is not in the pin definition"
  }
}
if {[dict size $definition] != [llength $ports]} {
  error "bf_top: the pin definition has [dict size $definition] pins, the netlist [llength $ports] signal ports"
}
dict for {name row} $definition {
  lassign [pin_center $row $die_width] x y
  place_defined_pin $name [dict get $row layer] $x $y [dict get $row width_um] [dict get $row height_um]
}
puts "pins: [dict size $definition] placed from $::env(PIN_DEFINITION)"

# The channels stay free of the top's cells, because rows that short get no
# taps. The vertical halo is 0 because the rows above and below the
# partitions are cleared in the floorplan: with any halo the row cutting
# also dropped every row above the partitions, so the vox_* hold buffers
# went to the spine and took 360 um of M7 over the stitch.
proc top_taps {} {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {$::channel_width / 2.0 + 0.054}] \
    -halo_width_y 0
}

# Rails and M5 and M6 straps feed the top's own rows, and M8 and M9 straps
# cover the outline. The partitions' M6 pins join the M9 straps through
# stacked vias where they cross. M6 and the M8 straps run alike, so the top
# keeps the partitions' M6 phase and centres each M8 strap between two M6
# pairs. A strap's offset places its centre. The stack on an M6 strap must
# stay 1 um from a 1.6 um M8 strap of the other net (M8's wide spacing),
# which only the centred M8 leaves to both straps of a pair.
proc top_grid {} {
  supply_connections
  set partition_m6 [expr {$::spine_height + $::partition_margin + $::m6_offset}]
  set pair [expr {2 * $::m6_width + $::m6_spacing}]
  set m6_phase [expr {fmod($partition_m6 - 1.08, $::strap_pitch)}]
  set m8_width 1.6
  set m8_start [expr {$partition_m6 - $::m6_width / 2.0 + ($pair + $::strap_pitch) / 2.0 - 1.08}]
  set m8_phase [expr {fmod($m8_start, 2 * $::strap_pitch)}]

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::strap_pitch -offset $::m5_offset
  add_pdn_stripe -grid core -layer M6 -width $::m6_width -spacing $::m6_spacing -pitch $::strap_pitch -offset $m6_phase
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$::strap_pitch - $m8_width}] \
    -pitch [expr {2 * $::strap_pitch}] -offset $m8_phase

  # Narrow M9 straps at a short pitch: a partition's current enters the top
  # through the stacks where its M6 pins cross them, and the stitch's
  # 139 mW dropped 20 mV (2.9%) over M6 runs of up to 3.8 um to the nearest
  # stack. They cover the same share of M7 as before.
  add_pdn_stripe -grid core -layer M9 -width 0.54 -spacing 1.26 -pitch 3.6 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Cut pitches that keep V6 and V7 cuts 45 nm apart, and V8 within the
  # deck's spacing
  add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name partitions -macro -cells {bf_slice bf_stitch} -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.078 0.078}

  pdngen
}

# Stream control region
# The channel stream's control pins (ch_tvalid, ch_tlast, ch_tuser,
# ch_tready) stand together at the northeast corner, and their registers are
# kept in a box beside them. Placed freely, the placer pulled these flops
# 190 um west towards tile control, which left the 425 ps port budgets up
# to 130 ps short at 0.833 ns. The beat's data flops stay free, since each
# one settles by its own pin. Members are found after the scan swap, which
# replaces the flops.
#
# The logic between them goes into the box too: the gates from ch_tvalid
# and ch_tlast to the ch_tready flop, and those from beat_taken to the
# broadcast clock gate's enable. Left to the placer, a change of the
# partitions' views once put the first 200 um west of their flop and the
# second beside the gate, 176 um south, and cost the top 75 to 220 ps.
#
# The ingress's mode and beat count join them. Synthesis shares the clock
# gate's enable term with the beat counter, so with these flops placed by
# the spine their paths ran up to the box and back, about 300 um each way,
# and missed by up to 168 ps after placement. The box's registers form one
# island of the clock tree, which takes at most 20 on its one leaf.
proc level_regions {} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block stream_control]
  $region setRegionType INCLUSIVE
  set top [expr {$::die_height - $::core_margin}]
  odb::dbBox_create $region \
    [ord::microns_to_dbu $::rows_east] [ord::microns_to_dbu [expr {$top - $::stream_control_height}]] \
    [ord::microns_to_dbu [expr {$::die_width - $::core_margin}]] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region stream_control]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_ingress\.(beat_(user|last|valid|taken|count)|mode)|^u_tile_control\.ch_tready} [$inst getName]]} {
      lappend members $inst
    }
  }
  set flops [llength $members]

  set members [lsort -unique [concat $members [stream_control_cone]]]
  foreach inst $members {
    $group addInst $inst
  }
  set gates [expr {[llength $members] - $flops}]
  if {$gates == 0} {
    error "stream control: no gate found between the stream's pins, its flops and the clock gate"
  }
  puts [format "stream control region from x = %.3f um, y = %.3f um: %d flops and %d gates: %s" $::rows_east \
    [expr {$top - $::stream_control_height}] $flops $gates [join [lmap inst $members { $inst getName }]]]

  # Relay box
  # The flops that pass the box's state on to tile control stand in a small
  # box in the spine, halfway between the sync pins, by which tile control
  # sits, and the east column. Their nets span the outline, so wire length
  # alone let the placer take them to the rows above the partitions, where
  # each got a clock branch of its own from the tree's root, 400 to 530 um
  # long. A box over the whole spine would keep every other cell out of it
  # during global placement.
  set sync_pin [[$block findBTerm sync_valid] getBBox]
  set relay_x [expr {([ord::dbu_to_microns [$sync_pin xCenter]] + $::rows_east) / 2.0}]
  set relay [odb::dbRegion_create $block relay]
  $relay setRegionType INCLUSIVE
  odb::dbBox_create $relay \
    [ord::microns_to_dbu [expr {$relay_x - $::relay_width / 2.0}]] [ord::microns_to_dbu $::relay_y] \
    [ord::microns_to_dbu [expr {$relay_x + $::relay_width / 2.0}]] [ord::microns_to_dbu [expr {$::relay_y + $::relay_height}]]
  set group [odb::dbGroup_create $relay relay]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_ingress\.(load_end|length_error|win_first)|^u_tile_control\.near_} [$inst getName]]} {
      $group addInst $inst
      lappend members [$inst getName]
    }
  }
  if {[llength $members] != 9} {
    error "relay box: expected 9 flops, found [llength $members]"
  }
  puts [format "relay box at x = %.3f um: %s" $relay_x [join $members]]
}

set stream_control_height 16.2
set relay_width 10.8
set relay_y 8.64
set relay_height 4.32

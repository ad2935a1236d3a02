# bf_slice floorplan: window SRAMs in two columns at the north end, pins south

lassign [partition_outline] die_width die_height
set core_left $partition_margin
set core_right [expr {$die_width - $partition_margin}]
set core_top [expr {$die_height - $partition_margin}]

# Window SRAMs
# The west column is mirrored so that both columns face their pins (M4, on
# the macro's west edge) into the logic between them.
set windows [block_instances fakeram7_256x32]
if {[llength $windows] != 4} {
  error "bf_slice: expected 4 window SRAMs, found [llength $windows]"
}
set index 0
foreach inst $windows {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set pitch [snap_up $height $row_height]
  set column [expr {$index / 2}]
  set y [expr {$core_top - ($index % 2 + 1) * $pitch}]
  if {$column == 0} {
    place_macro -macro_name [$inst getName] -location [list [memory_x $core_left MY] $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [memory_x [expr {$core_right - $width}] R0] $y] -orientation R0
  }
  incr index
}

# Pins
set_io_pin_constraint -pin_names [get_ports *] -region bottom:*
place_pins -hor_layers M4 -ver_layers $pin_layers_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

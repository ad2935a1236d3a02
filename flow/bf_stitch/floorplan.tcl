# bf_stitch floorplan: memories in six columns from the north edge, pins
# south and vox_* north

lassign [partition_outline] die_width die_height
set core_left $partition_margin
set core_right [expr {$die_width - $partition_margin}]
set core_top [expr {$die_height - $partition_margin}]

# Memory columns
# Columns stand in pairs across three logic channels, the outer columns
# against the core's edges and the inner ones back to back. Even columns are
# mirrored, so every column turns its pins (M4, on the macro's west edge)
# towards its channel. The overlap
# SRAMs head the two middle columns, next to the correlator.
set banks [block_instances fakeregfile_128x64]
set overlap [block_instances fakeram7_256x32]
if {[llength $banks] != 16 || [llength $overlap] != 2} {
  error "bf_stitch: expected 16 banks and 2 overlap SRAMs"
}
set columns [list \
  [lrange $banks 0 2] \
  [lrange $banks 3 5] \
  [concat [lindex $overlap 0] [lrange $banks 6 7]] \
  [concat [lindex $overlap 1] [lrange $banks 8 9]] \
  [lrange $banks 10 12] \
  [lrange $banks 13 15]]

set macro_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set channel [expr {($core_right - $core_left - 6 * $macro_width) / 3.0}]
if {$channel < 2 * $macro_halo + 4.0} {
  error "bf_stitch: logic channels of $channel um leave no rows"
}

for {set column 0} {$column < 6} {incr column} {
  set x [expr {$core_left + $column * $macro_width + (($column + 1) / 2) * $channel}]
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  set x [memory_x $x $orientation]
  set top $core_top
  foreach inst [lindex $columns $column] {
    set height [snap_up [ord::dbu_to_microns [[$inst getMaster] getHeight]] $row_height]
    set top [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $top] -orientation $orientation
  }
}

# Pins
set_io_pin_constraint -pin_names [get_ports vox_*] -region top:*
set_io_pin_constraint -pin_names [get_ports -regexp {^(?!vox_).*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers $pin_layers_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# Floorplan sizes shared by the levels (derived in the floorplan document)

# ASAP7 placement grid
set site_width 0.054
set row_height 0.270

# Partitions
set partition_utilization 0.52
# Outlines kept at release 1.2's widths, inside the specification's outline
# goals, so a larger netlist fills them further
set partition_widths {bf_slice 64.152 bf_stitch 86.292}
set partition_height 180.36
set partition_margin 1.08
set macro_halo 2.0
set macro_channel 6.48

# Top
set spine_height 25.11
set channel_width 5.4
set west_margin 2.16
set north_margin 2.16
set east_strip_share 0.05
set ingress_width 12.96

# Partition grid straps, repeated at the top so that its M8 straps fall
# between the partitions' M6 pairs
set strap_pitch 5.4
set m5_offset 0.300
set m6_offset 0.513
set m6_width 0.288
set m6_spacing 0.096
set m5_pitch $strap_pitch

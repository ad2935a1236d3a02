# bf_top layout settings

set scan_chains {{clk 2 20} {ring_clk 1 22}}
set place_density 0.55
set routing_layers M2-M7
set revision [env_or TOP_REVISION 1]

# The second revision is checked against the first's final netlist, where
# only sizes, buffers, clones and pin swaps may differ. Repair therefore
# rebuilds no logic at the top, in either revision.
set repair_logic -skip_remap

# Spares: 1% of the 15,587 cells routed in release 1.1, in clusters of 13,
# with a third of them by the ring's core and tile control. The second
# revision takes the first's spares from its netlist.
set spare_clusters 12
set spare_regions {
  ring {u_ring_core.*}
  tiles {u_tile_control.*}
}

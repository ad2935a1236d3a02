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

# Port hold relief
# The top's hold margins (16 ps at the tree, 20 ps on global routes) put
# up to five hold buffers on each sync and channel data input, each of
# which costs the setup side about 25 ps at SS. These inputs run a short
# net from the pin to a port register, and their hold moved by +3 to -10 ps
# from global routes to extraction (12 ps less margin left -1.5 ps on
# sync_tile[2] in the second revision), so the flow reads their hold
# delays 6 ps later until the wires are extracted. ch_tvalid and ch_tlast
# keep the full margin, as their paths reach the stream control logic.
set port_hold_relief 6
rename read_flow_sdc read_level_sdc
proc read_flow_sdc {} {
  read_level_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::extracted_wires]} {
    set ports [get_ports {ch_tdata* ch_tuser* sync_valid sync_tile* sync_first sync_last sync_newacq sync_seq*}]
    corner_port_delay set_input_delay [list {*}$::core -min $::port_hold_relief $ports]
  }
}


# bf_top layout settings

set scan_chains {{clk 2 20} {ring_clk 1 22}}
set place_density 0.55
set routing_layers M2-M7
set revision [env_or TOP_REVISION 1]

# The second revision is checked against the first's final netlist, where
# only sizes, buffers, clones and pin swaps may differ. Repair therefore
# rebuilds no logic at the top, in either revision.
set repair_logic -skip_remap

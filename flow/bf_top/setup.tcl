# bf_top layout settings

set scan_chains {{clk 2 20} {ring_clk 1 22}}
set place_density 0.55
set routing_layers M2-M7
set revision [env_or TOP_REVISION 1]

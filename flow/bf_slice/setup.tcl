# bf_slice layout settings

set scan_chains {{clk 4 0}}
set place_density 0.62
set pin_layers_vertical {M3 M5}
set routing_layers M2-M6

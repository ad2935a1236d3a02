# bf_stitch routing repair settings

set route_setup_margin 0
set route_hold_margin 5
# The stitch goes on to detailed routing at up to 60 ps. Its misses past
# 47 ps are input ports, whose hold padding against a zero minimum input
# delay eats their setup, and the correlator's 40-bit sum.
set route_setup_limit 60
set clock_routing_layers M4-M6


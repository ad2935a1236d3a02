# bf_top routing repair settings

set route_setup_margin 0
set route_hold_margin 20
set route_setup_limit 47
set clock_routing_layers M4-M7


# bf_top routing repair settings

set route_setup_margin 0
set route_hold_margin 5
set route_setup_limit 47
set clock_routing_layers M4-M7

# After detailed routing, timing is repaired on extracted wires once more.
proc level_routed_eco {} {
  repair_routed_timing -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
}

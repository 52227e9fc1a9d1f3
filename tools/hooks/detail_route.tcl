# laypnr repairs limits and timing on extracted wires, reroutes the nets it changed and undoes rounds that lose
repair_routed_timing -rounds 2 -setup_margin $setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules] \
  -route_args [concat [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer] $route_pin_access]

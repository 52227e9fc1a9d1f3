set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers

detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer {*}$route_pin_access -verbose 1
if {[info exists constraints_after_parasitics] && $constraints_after_parasitics} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  constraints_on_parasitics $::env(FLOW_SDC) {extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules}
}
flow_hook detail_route
source flow/common/save.tcl

source flow/common/routed_report.tcl

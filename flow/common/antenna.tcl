set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers

# diodes where the routed wires still break the ratios, and the touched nets routed again; the port
# nets kept from repair until now take diodes too
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer {*}$route_pin_access -verbose 1
  set antennas [check_antennas]
  puts "antenna round [expr {$round + 1}]: $antennas nets left"
}
source flow/common/save.tcl

source flow/common/routed_report.tcl

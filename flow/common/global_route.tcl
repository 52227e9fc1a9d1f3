set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers

# capacity held back by layer, so that detailed routing finds room on Metal2 and Metal3
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

source flow/common/sram_inputs.tcl
detailed_placement

# protection for the hardened blocks' pins, whose views carry no antenna figures
if {[file exists flow/$::env(FLOW_LEVEL)/antenna_cells.tcl]} {
  source flow/$::env(FLOW_LEVEL)/antenna_cells.tcl
}

global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt
estimate_parasitics -global_routing
constraints_on_parasitics $::env(FLOW_SDC) {estimate_parasitics -global_routing}
report_worst_slack -max
report_worst_slack -min

# repair on the routes, then route the changed nets again
global_route -start_incremental
set design_args [list -slew_margin $slew_margin]
if {[info exists routes_keep_cap_margin] && $routes_keep_cap_margin} {
  lappend design_args -cap_margin $cap_margin
}
repair_design {*}$design_args
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
constraints_on_parasitics $::env(FLOW_SDC) {estimate_parasitics -global_routing}
source flow/common/report.tcl
source flow/common/save.tcl

read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# the constraints take the port budgets' mean clock arrival from the parasitics at hand when they are
# read, and before any parasitics that mean was up to 0.26 ns off the one that sign-off reads; where a
# level asks for it, a stage reads them again on new parasitics, and then times the loads they set
proc constraints_on_parasitics {sdc parasitics} {
  if {![info exists ::constraints_after_parasitics] || !$::constraints_after_parasitics} return
  read_sdc $sdc
  if {$sdc eq $::env(FLOW_SDC)} {
    lead_input_holds
  }
  uplevel #0 $parasitics
}

# flat timing takes the port budgets from a mean clock that the engines' registers pull earlier than
# the top's own; where a level gives that lead, with its clock and inputs, the flow's functional
# repairs and reports hold those inputs that much earlier than the constraints do
proc lead_input_holds {} {
  if {![info exists ::input_hold_lead]} return
  lassign $::input_hold_lead lead clock ports
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$lead}] [get_ports $ports]
}

# parasitics for the repairs ahead of global routing: estimates from the placement, or from global
# routes where a level asks for it, since on a wide die the placement's estimates double the wire
# delay of long clock branches; repairs then keep the routes up to date between the two calls
proc repair_parasitics {} {
  if {[info exists ::repair_on_routes] && $::repair_on_routes} {
    foreach {layer share} $::route_adjustments {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc repair_routes {step} {
  if {[info exists ::repair_on_routes] && $::repair_on_routes} {
    global_route -${step}_incremental
  }
}

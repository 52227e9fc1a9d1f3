# scan shift paths, which functional mode leaves untimed, get their repair under the shift constraints:
# setup for the resets that test mode takes straight from the ports, hold for the chains
set ::clock_tree_built 1
source flow/common/libraries.tcl
read_db $::env(FLOW_IN)
source flow/common/timing_setup.tcl
read_sdc $::env(FLOW_SHIFT_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
source flow/$::env(FLOW_LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers

# the reset paths that functional repair leaves alone are shift repair's to change
if {[info exists kept_reset_ports]} {
  source flow/common/reset_paths.tcl
  keep_reset_paths $kept_reset_ports 0
}

repair_parasitics
constraints_on_parasitics $::env(FLOW_SHIFT_SDC) repair_parasitics
puts "shift mode before repair: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
repair_routes start
repair_design -slew_margin $slew_margin
set shift_setup_args {}
if {[info exists shift_keeps_sizes] && $shift_keeps_sizes} {
  lappend shift_setup_args -skip_size_down
}
repair_timing -setup -setup_margin $shift_setup_margin {*}$shift_setup_args
repair_timing -hold -hold_margin $shift_hold_margin
# setup repair may move a reset path's first cell onto its port
source flow/common/port_buffers.tcl
detailed_placement
check_placement
repair_routes end

repair_parasitics
constraints_on_parasitics $::env(FLOW_SHIFT_SDC) repair_parasitics
puts "shift mode: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
if {[info exists kept_reset_ports]} {
  puts "shift mode: [keep_reset_paths $kept_reset_ports 1] cells on the paths from $kept_reset_ports kept for later stages"
}
source flow/common/save.tcl

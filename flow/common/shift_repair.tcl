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

estimate_parasitics -placement
puts "shift mode before repair: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $shift_setup_margin
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
puts "shift mode: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
source flow/common/save.tcl

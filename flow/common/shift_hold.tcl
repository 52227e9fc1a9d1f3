# scan shift paths, which functional mode leaves untimed, get their hold repair under the shift constraints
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
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
puts "shift mode: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
source flow/common/save.tcl

source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/common/adopt_buffers.tcl
detailed_placement
check_placement

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/save.tcl

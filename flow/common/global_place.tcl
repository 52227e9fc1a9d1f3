source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

source flow/common/save.tcl

source flow/common/libraries.tcl
read_db $::env(FLOW_IN)
source flow/common/timing_setup.tcl

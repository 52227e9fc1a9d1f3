source flow/common/libraries.tcl
read_db $::env(FLOW_IN)
write_verilog $::env(FLOW_OUT)

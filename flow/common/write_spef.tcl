source flow/common/libraries.tcl
read_db $::env(FLOW_IN)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)

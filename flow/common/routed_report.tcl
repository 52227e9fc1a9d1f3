# timing on extracted wires, after the database is saved
extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
constraints_on_parasitics $::env(FLOW_SDC) {extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules}
source flow/common/report.tcl
set violations [detailed_route -check_only -verbose 0]
set antennas [check_antennas]
set out [open $::env(FLOW_OUT).metrics a]
puts $out "antenna_nets $antennas"
close $out

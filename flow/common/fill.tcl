set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

# plain fill cells only, because the decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

source flow/common/save.tcl
write_verilog $::env(FLOW_OUT).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(FLOW_OUT).pg.v

source flow/common/routed_report.tcl

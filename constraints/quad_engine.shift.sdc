set period 40.0
set port_budget 20.0

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: every flop takes its scan input and the clock gates are open
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# scan chains
set_input_delay {*}$core -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports, which still reach the SRAMs and the clock gates while shifting
set_input_delay {*}$core -max $port_budget [get_ports {hin_data[*] hin_valid seg_ready cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {hin_data[*] hin_valid seg_ready cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max $port_budget [get_ports {hin_ready seg_data[*] seg_valid seg_last stat_*}]
set_output_delay {*}$core -min 0 [get_ports {hin_ready seg_data[*] seg_valid seg_last stat_*}]

# reset
set_input_delay {*}$core 0 [get_ports rst_n]
# in test mode rst_n reaches the flops straight from the port, asynchronously to the shift clock
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# the bound above stands in for the timing of the asynchronous reset, which has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_n]

set period 8.695
set port_budget 4.347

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

# scan_en and test_mode are held low in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
# block views are written without drivers, so the top counts its own buffers once
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# hit input
set_input_delay {*}$core -max $port_budget [get_ports {hin_data[*] hin_valid}]
set_input_delay {*}$core -min 0 [get_ports {hin_data[*] hin_valid}]
set_output_delay {*}$core -max $port_budget [get_ports hin_ready]
set_output_delay {*}$core -min 0 [get_ports hin_ready]

# segments
set_output_delay {*}$core -max $port_budget [get_ports {seg_data[*] seg_valid seg_last}]
set_output_delay {*}$core -min 0 [get_ports {seg_data[*] seg_valid seg_last}]
set_input_delay {*}$core -max $port_budget [get_ports seg_ready]
set_input_delay {*}$core -min 0 [get_ports seg_ready]

# configuration
set_input_delay {*}$core -max $port_budget [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]

# events
set_output_delay {*}$core -max $port_budget [get_ports {stat_*}]
set_output_delay {*}$core -min 0 [get_ports {stat_*}]

# scan ports carry no data here, but keep a budget so the chain ends stay timed
set_input_delay {*}$core -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the synchroniser, or
# straight from the port in test mode, so its paths are bounded to one period
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# the bound above stands in for the timing of the asynchronous reset, which has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_n]

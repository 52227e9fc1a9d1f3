set core_period 40.0
set apb_period 40.0
set crossing_bound 8.695

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# pclk
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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
set apb [at_mean_arrival pclk]

# functional ports, which still reach the SRAMs and the clock gates while shifting
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports {hit0_data[*] hit0_valid hit1_data[*] hit1_valid}]
set_input_delay {*}$core -min 0 [get_ports {hit0_data[*] hit0_valid hit1_data[*] hit1_valid}]
set_output_delay {*}$core -max [expr {$core_period / 2}] [get_ports {hit0_ready hit1_ready trk_data[*] trk_valid trk_sof}]
set_output_delay {*}$core -min 0 [get_ports {hit0_ready hit1_ready trk_data[*] trk_valid trk_sof}]
set_input_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports, half the period of their chain's clock; chains 0 to 39 are the engines', 40 to 54 the
# top's on clk_core and 55 its pclk chain
set apb_chain 55
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# in test mode both resets reach the flops straight from the ports,
# asynchronously to the shift clocks, so their paths are bounded to one functional clk_core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the bound above stands in for the timing of the asynchronous resets, which have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
# the engines' views are of the functional mode and hide their own test-mode reset paths, which take
# up to 4.751 ns behind their rst_n pins at the slow corner (the engine's sign-off, shift slack
# +3.944 ns against the same bound), so the top's share of the bound ends at those pins with the rest
set engine_reset_path 4.751
set_max_delay [expr {$crossing_bound - $engine_reset_path}] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_eng*/rst_n]

# clock crossings
# the chains never cross clocks, but the synchronisers and the clock-gate enables still see
# pclk and clk_core, which stay asynchronous while shifting; bounded as in functional mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# as above, the other way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# the clocks are asynchronous, so a crossing has no hold relation; the bounds above keep its setup side
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# as above, the other way
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# floorplan
# die margins keep the core on the site and row grid
set core_margin_x 10.08
set core_margin_y 11.34
set engine_master quad_engine
set engine_instances {u_eng0 u_eng1 u_eng2 u_eng3}
set engine_channel 20.0
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_instances {u_sm0 u_sm1}
set sram_halo 10.0
set engine_halo 5.0

# spine cross-section at its east end, above u_eng3: these units stand there
set east_units {u_collector u_chain u_track_out g_port[3]}
set east_density 0.55
# scan flops, clock tree and repair added to the synthesized cell area
set cell_growth 1.30
# east-west hit and segment buses on Metal3 and Metal5 between the logic and the macros
set wiring_band 60.0

# cells kept in the spine, by instance path, the first match deciding: each region is named, with the
# engine it stands over, its west and east ends as shares of that engine's width, and its bottom and top
# as shares of the regions' height; the entry free keeps its cells out of every region
# the placer keeps all other cells out of the regions, repair's buffers too, so the regions
# stop short of the north edge by a share of the spine's height, where those cells can stand
set free_share 0.4
# the hit bus is registered at least every 1.5 mm: the distributor's bus registers at the east end of
# u_eng0's span and the three stage registers in bands spaced evenly from there to the track output by
# the east pins, about 1.1 mm apart, at the height of the engines' hit FIFOs (doc/floorplan.rst)
# the track output's frame queue takes stage 3's close, so it stands in a band at the west end of
# u_eng3's span; left free in that region it was placed up to 1,598 um from stage 3
set spine_units {
  free   {-      0.0  1.0  0.0  1.0}  {g_port*.g_far_east.*}
  bus0   {u_eng0 0.85 0.97 0.25 0.70} {u_distributor.bus_* u_distributor.head_forward* u_distributor.head_route*}
  stage1 {u_eng1 0.60 0.65 0.25 0.70} {g_bus_stage?1?.*}
  stage2 {u_eng2 0.25 0.30 0.25 0.70} {g_bus_stage?2?.*}
  stage3 {u_eng2 0.91 0.97 0.25 0.70} {g_bus_stage?3?.*}
  frameq {u_eng3 0.0  0.06 0.25 0.70} {u_track_out.fq_*}
  u_eng3 {u_eng3 0.0  1.0  0.0  1.0}  {u_collector.* u_chain.* u_track_out.* g_port?3?.*}
  u_eng0 {u_eng0 0.0  1.0  0.0  1.0}  {u_distributor.* g_port?0?.*}
  u_eng1 {u_eng1 0.0  1.0  0.0  1.0}  {g_port?1?.*}
  u_eng2 {u_eng2 0.0  1.0  0.0  1.0}  {g_port?2?.*}
}
# cells in no region that drive a band's registers join the band named with it
set band_drivers {stage1 bus0}
# the hit bus's registers, which the floorplan check holds to 1.5 mm from the registers on either side
set bus_registers {g_bus_stage* u_distributor.bus_*}

set signal_layers Metal2-TopMetal1
# every port stands where the abstract of release 1.3 has it: the hit lanes on the west edge and
# the track output on the east edge, beside the spine above the engines, and the clocks, resets,
# APB, test controls and scan pins on the north edge, each engine's chains over its own scan pins
source flow/helix_finder/pin_places.tcl

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 30.0
set sram_strap_width 1.8
set sram_strap_pitch 15.0
set sram_strap_offset 4.0

# placement
# synchronised resets with this many loads get a tree by location before repair
set reset_tree_least 64
set reset_tree_fanout 8
set reset_tree_buffer sg13g2_buf_8
# each tree buffer stands where its group is nearest its driver: from centroids, the test-mode reset
# ran from the pin 2.6 mm west to the middle of the loads and 1.2 mm back east to g_port[1]
set reset_tree_from_driver 1
# functional repair rebuilt the test-mode reset tree into chains of 30 and more buffers, and shrank
# what shift repair had sized, so the paths from these ports are kept from it
set kept_reset_ports {rst_n presetn}
set place_density 0.60
# the core reset's synchroniser and bypass under rst_n: placed 330 um east of the pin, the test-mode
# paths from rst_n ran there and back before turning west
set reset_syncs_under_pins {rst_n u_core_reset.*}

# scan
set scan_chains {clk_core {40 41 42 43 44 45 46 47 48 49 50 51 52 53 54} pclk {55}}
set scan_max_length 800
# chains start and end on registers without a clock gate, since a gated branch of the chaining
# table clocked a chain's last register 0.51 ns after the mean of the port registers
set scan_ends_ungated 1
set scan_en_fanout 8
set scan_en_buffer sg13g2_buf_4

# clock tree
# Liberty's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set cts_max_skew 0.2
# a buf_1 that the tree left on a 570 um wire clocked one of engine 2's configuration registers 0.51 ns
# after the mean of the port registers at sign-off
set cts_driver_slew 0.25
# inverters too: kept to buffers alone, the tree put the registers about 0.3 ns later, which the
# test-mode reset paths from rst_n pay for
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cts_fanout_buffer sg13g2_buf_8
set hold_rows 0

# repair from the clock tree on
# each stage reads the constraints again once its parasitics are new, and the tree and shift stages
# repair on global routes (timing_setup.tcl): placement estimates put the lane registers' clock
# 0.18 ns after the mean where extraction puts it 0.04 ns before, and delay cells chosen on that
# cost the lane inputs their setup slack
set constraints_after_parasitics 1
set repair_on_routes 1
# sign-off read slews up to 20% over the SRAM inputs' limit where repair had left them just under it
set slew_margin 25
# sign-off's slow corner takes 12% more wire capacitance than the extraction here; repair on the
# global routes keeps that margin too, since a buffer it had shrunk drove 322 fF at sign-off
set cap_margin 15
set routes_keep_cap_margin 1
set port_buffer_cell sg13g2_buf_4
# an input's buffer joins the fence that holds all its loads: left out, the lane inputs' buffers
# were legalised into the free band 100 um north of their pins and fence
set port_buffers_join_groups 1
set setup_margin 0.3
set hold_margin 0.2
# flat timing takes the port budgets from the mean clock of the engines' registers too, 0.15 ns
# earlier at the fast corner than the top's own, so the hold of the inputs on clk_core aims 0.1 ns
# further (timing_setup.tcl); the margin alone left flat hold at +0.012 ns, and a margin of 0.3 ns
# for every path took 6% more cell area
set lead_inputs {hit0_data[*] hit0_valid hit1_data[*] hit1_valid}
for {set chain 0} {$chain < [lindex [dict get $scan_chains pclk] 0]} {incr chain} {
  lappend lead_inputs "scan_in\[$chain\]"
}
set input_hold_lead [list 0.1 clk_core $lead_inputs]
set shift_hold_margin 0.05
# later functional repair does not see the test-mode reset paths, so shift repair leaves them room
set shift_setup_margin 1.3
# shift repair only grows cells, since shrinking them for area undid functional sizing on the lane
# inputs
set shift_keeps_sizes 1
set sram_clock_lead 0.1
set sram_clock_lead_max 1.0

# routing
# SRAM inputs driven from farther than this get a buffer beside their pins
set sram_input_reach 150
set sram_input_buffer sg13g2_buf_4
# signals from Metal2 up, Metal1 only inside cells' pins: a Metal1 wire along an SRAM's edge broke M1.e
set route_bottom_layer Metal2
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 10
# farthest a diode may stand from the engine pin or gate it protects: 40 um of 0.2 um wire is a ratio
# of 82 on the kit's smallest gate (0.0975 um2), against 200. A diode's site lies about 10 um from
# an engine pin, beyond the halo, and legalisation in the pin's fence moves it a few rows at most
set diode_reach 40.0
set route_top_layer TopMetal1
set antenna_rounds 3

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# at the top the router left some 380 same-net Metal1 markers at the scan flops' SCD pins,
# which vias kept inside the Metal1 pins avoid
set route_pin_access {-via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1}

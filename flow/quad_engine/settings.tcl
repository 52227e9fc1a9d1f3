# floorplan
# starting utilisation: the synthesized cells and macros over the core; scan flops, the clock tree
# and repair come on top of it
set utilisation 0.53
set aspect_ratio 1.4
# die margins keep the core on the site and row grid
set core_margin_x 10.08
set core_margin_y 11.34
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_banks {u_hs_e0 u_hs_e1 u_hs_o0 u_hs_o1}
# 21 rows between facing pin edges
set channel_rows 21
# rows start a full row off each SRAM edge: at 2 um a row with its n-well at the bottom left
# 1.57 um of p-well to the SRAM's n-well, under the 1.8 um of NW.b1
set macro_halo 2.5
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
# pins 3 um long from the die edge, so that the top's wires land clear of the engine's own wiring,
# which its abstract shows as obstructions on the pins
set pin_length 3.0

# pin groups along the north edge, as shares of the width
set pin_groups {
  west   {0.04 0.40} {hin_data* hin_valid hin_ready}
  middle {0.40 0.60} {clk_core rst_n cfg_* stat_* scan_en test_mode scan_in* scan_out*}
  east   {0.60 0.96} {seg_*}
}

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 1.8
set sram_strap_pitch 15.0
set sram_strap_offset 4.0

# placement
# synchronised resets with this many loads get a tree by location before repair
set reset_tree_least 64
set reset_tree_fanout 8
set reset_tree_buffer sg13g2_buf_8
set place_density 0.62

# scan
set scan_chains {clk_core {0 1 2 3 4 5 6 7 8 9}}
set scan_max_length 800
set scan_en_fanout 8
set scan_en_buffer sg13g2_buf_4

# clock tree
# Liberty's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set cts_max_skew 0.2
# the channel rows kept free at placement take the SRAM inputs' hold cells
set hold_rows 1

# repair from the clock tree on
# sign-off read slews up to 20% over the SRAM inputs' limit where repair had left them just under it
set slew_margin 25
# sign-off's slow corner takes 12% more wire capacitance than the extraction here
set cap_margin 15
set port_buffer_cell sg13g2_buf_4
set setup_margin 0.05
# the SRAMs' hold tables ask up to 1.1 ns at the slow corner
set hold_margin 0.1
set shift_hold_margin 0.05
# in test mode rst_n runs from the top's pin through the bypass to every flop within one clk_core
# period; the engine keeps 4 ns of it for the top's distribution, as slack on the shift paths
set shift_setup_margin 4.0
# each SRAM's clock leads the registers on its pins by this much at the slow corner, and never by more than the maximum
set sram_clock_lead 0.1
set sram_clock_lead_max 1.0

# routing
# SRAM inputs driven from farther than this get a buffer beside their pins
set sram_input_reach 150
set sram_input_buffer sg13g2_buf_4
# signals from Metal2 up, Metal1 only inside cells' pins: a Metal1 wire along an SRAM's edge broke M1.e
set route_bottom_layer Metal2
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set route_top_layer Metal5
set antenna_rounds 3

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_pin_access {}

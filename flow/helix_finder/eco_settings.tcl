# engineering change on the routed database: rounds of repair while extracted timing misses these
set eco_setup_margin 0.1
set eco_hold_margin 0.1
set eco_rounds 2
# a 3.6 mm net behind a repair buffer read 1.35 ns of slew in the flow and 2.55 ns at sign-off
# (limit 2.507), so long nets are buffered again on the routed database
set eco_max_wire_length 1500
# scan shift: the functional rounds buffered the 2.6 mm test-mode reset net to u_eng0 with two
# sg13g2_buf_1 cells (1.29 and 1.07 ns), and sign-off read -0.020 ns of shift setup on it; the shift
# round sizes the cells of such paths up until this slack is in hand on the flow's extraction
set eco_shift_setup_margin 0.3

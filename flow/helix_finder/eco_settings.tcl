# engineering change on the routed database: rounds of repair while extracted timing misses these
set eco_setup_margin 0.1
set eco_hold_margin 0.1
set eco_rounds 2
# a 3.6 mm net behind a repair buffer read 1.35 ns of slew in the flow and 2.55 ns at sign-off
# (limit 2.507), so long nets are buffered again on the routed database
set eco_max_wire_length 1500
# scan shift setup to keep in hand on the flow's extraction, which read 0.28 ns more than sign-off on
# the test-mode reset to u_eng0 after the functional rounds had buffered it with the smallest cells
set eco_shift_setup_margin 0.3
# sign-off's slow corner reads 12% more capacitance than this extraction, so loads are held to their
# limit at that scale
set eco_cap_scale 1.12

# metal-only rehearsal: a spare buffer wired into a net as a repeater
set eco_repeater sg13g2_buf_4
set eco_reach 100
# the driver's setup slack and every load's hold slack, so that the repeater's delay costs nothing
set eco_setup_floor 2.0
set eco_hold_floor 0.3

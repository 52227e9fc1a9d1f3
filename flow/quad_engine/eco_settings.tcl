# engineering change on the routed database: rounds of repair while extracted timing misses these
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_rounds 2
# sign-off's slow corner reads 12% more capacitance than this extraction, so loads are held to their
# limit at that scale
set eco_cap_scale 1.12

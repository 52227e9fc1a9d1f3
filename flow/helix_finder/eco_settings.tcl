# engineering change on the routed database: rounds of repair while extracted timing misses these
set eco_setup_margin 0.1
set eco_hold_margin 0.1
set eco_rounds 2

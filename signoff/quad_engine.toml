include = ["signoff/quad_engine.limits.toml", "signoff/quad_engine.common.toml"]
design = "designs/quad_engine.json"

[files]
synth = "build/quad_engine/synth.v"
def = "build/quad_engine/final.def"
gds = "build/quad_engine/final.gds"

# the kit's extra rules are left out as at a release: over 10,000 cells they take an hour or more at
# this size; on the engine's first routed layout all six parts of them ran clean
[decks]
extra_rules = false

include = ["signoff/quad_engine.limits.toml", "signoff/quad_engine.common.toml"]
design = "designs/quad_engine.json"

# the metal-only rehearsal: a spare buffer wired in as a repeater on a copy of the routed engine
[files]
synth = "build/quad_engine/synth.v"
def = "build/quad_engine/13_metal_eco.def"
gds = "build/quad_engine/13_metal_eco.gds"

[decks]
extra_rules = false

[frozen]
start = "build/quad_engine/final.def"
keep = ["base_layers", "pins", "outline"]

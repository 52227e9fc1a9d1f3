include = "signoff/helix_finder.limits.toml"
design = "designs/helix_finder.json"

[files]
synth = "build/helix_finder/synth.v"
def = "build/helix_finder/final.def"
gds = "build/helix_finder/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "quad_engine"
lef = "build/quad_engine/quad_engine.lef"
gds = "build/quad_engine/final.gds"
lib = { slow = "build/quad_engine/quad_engine_slow.lib", typical = "build/quad_engine/quad_engine_typ.lib", fast = "build/quad_engine/quad_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/helix_finder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helix_finder.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from the pins, each released by its own domain's synchroniser"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.347]
output_ns = [0.0, 4.347]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

include = "signoff/quad_engine.limits.toml"
design = "designs/quad_engine.json"

[files]
synth = "build/quad_engine/synth.v"
def = "build/quad_engine/final.def"
gds = "build/quad_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/quad_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quad_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the top's pin, released by the engine's own synchroniser"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.347]
output_ns = [0.0, 4.347]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

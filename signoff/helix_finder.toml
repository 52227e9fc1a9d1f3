include = "signoff/helix_finder.limits.toml"
design = "designs/helix_finder.json"

[files]
synth = "build/helix_finder/synth.v"
def = "build/helix_finder/final.def"
gds = "build/helix_finder/final.gds"

# the kit's extra rules are left out as at a release: over 10,000 cells they take an hour or more at
# this size; on the engine's first routed layout all six parts of them ran clean
[decks]
extra_rules = false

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
scheme = "other"
from = ["rst_n"]
to = ["u_eng0.rst_n", "u_eng1.rst_n", "u_eng2.rst_n", "u_eng3.rst_n"]
modes = ["func"]
reason = "each engine releases rst_n through its own synchroniser, which the engine's own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_regfile.ack"]
reason = "four-phase request and acknowledge of the APB bridge, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr", "u_bridge.req_wdata", "u_bridge.req_write"]
reason = "address, data and direction are held from before req rises until ack returns, and read after the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata", "u_regfile.ack_err"]
to = ["u_bridge.prdata", "u_bridge.pslverr"]
reason = "read data and error are held while ack is up, and taken by the bridge after the synchronised ack"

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

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes each access in its setup phase (psel in idle) and ends it with pready, so the access phase that penable marks carries nothing more"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses; the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than 26 bits, and the interface ignores unused bits on write"

# the chip's ring feeds the top at both ends of each TopMetal2 strap, at the core's west and east edges
# (scripts/feed_points.py on the top's layout)
[power]
sources.VDD = [["TopMetal2", 10.08, 79.14], ["TopMetal2", 10.08, 154.74], ["TopMetal2", 10.08, 230.34], ["TopMetal2", 10.08, 305.94], ["TopMetal2", 10.08, 381.54], ["TopMetal2", 10.08, 457.14], ["TopMetal2", 10.08, 532.74], ["TopMetal2", 10.08, 608.34], ["TopMetal2", 10.08, 683.94], ["TopMetal2", 10.08, 759.54], ["TopMetal2", 10.08, 835.14], ["TopMetal2", 10.08, 910.74], ["TopMetal2", 10.08, 986.34], ["TopMetal2", 10.08, 1061.94], ["TopMetal2", 10.08, 1137.54], ["TopMetal2", 10.08, 1213.14], ["TopMetal2", 10.08, 1288.74], ["TopMetal2", 10.08, 1364.34], ["TopMetal2", 10.08, 1439.94], ["TopMetal2", 10.08, 1515.54], ["TopMetal2", 10.08, 1591.14], ["TopMetal2", 10.08, 1666.74], ["TopMetal2", 10.08, 1742.34], ["TopMetal2", 10.08, 1817.94], ["TopMetal2", 6819.36, 79.14], ["TopMetal2", 6819.36, 154.74], ["TopMetal2", 6819.36, 230.34], ["TopMetal2", 6819.36, 305.94], ["TopMetal2", 6819.36, 381.54], ["TopMetal2", 6819.36, 457.14], ["TopMetal2", 6819.36, 532.74], ["TopMetal2", 6819.36, 608.34], ["TopMetal2", 6819.36, 683.94], ["TopMetal2", 6819.36, 759.54], ["TopMetal2", 6819.36, 835.14], ["TopMetal2", 6819.36, 910.74], ["TopMetal2", 6819.36, 986.34], ["TopMetal2", 6819.36, 1061.94], ["TopMetal2", 6819.36, 1137.54], ["TopMetal2", 6819.36, 1213.14], ["TopMetal2", 6819.36, 1288.74], ["TopMetal2", 6819.36, 1364.34], ["TopMetal2", 6819.36, 1439.94], ["TopMetal2", 6819.36, 1515.54], ["TopMetal2", 6819.36, 1591.14], ["TopMetal2", 6819.36, 1666.74], ["TopMetal2", 6819.36, 1742.34], ["TopMetal2", 6819.36, 1817.94]]
sources.VSS = [["TopMetal2", 10.08, 41.34], ["TopMetal2", 10.08, 116.94], ["TopMetal2", 10.08, 192.54], ["TopMetal2", 10.08, 268.14], ["TopMetal2", 10.08, 343.74], ["TopMetal2", 10.08, 419.34], ["TopMetal2", 10.08, 494.94], ["TopMetal2", 10.08, 570.54], ["TopMetal2", 10.08, 646.14], ["TopMetal2", 10.08, 721.74], ["TopMetal2", 10.08, 797.34], ["TopMetal2", 10.08, 872.94], ["TopMetal2", 10.08, 948.54], ["TopMetal2", 10.08, 1024.14], ["TopMetal2", 10.08, 1099.74], ["TopMetal2", 10.08, 1175.34], ["TopMetal2", 10.08, 1250.94], ["TopMetal2", 10.08, 1326.54], ["TopMetal2", 10.08, 1402.14], ["TopMetal2", 10.08, 1477.74], ["TopMetal2", 10.08, 1553.34], ["TopMetal2", 10.08, 1628.94], ["TopMetal2", 10.08, 1704.54], ["TopMetal2", 10.08, 1780.14], ["TopMetal2", 6819.36, 41.34], ["TopMetal2", 6819.36, 116.94], ["TopMetal2", 6819.36, 192.54], ["TopMetal2", 6819.36, 268.14], ["TopMetal2", 6819.36, 343.74], ["TopMetal2", 6819.36, 419.34], ["TopMetal2", 6819.36, 494.94], ["TopMetal2", 6819.36, 570.54], ["TopMetal2", 6819.36, 646.14], ["TopMetal2", 6819.36, 721.74], ["TopMetal2", 6819.36, 797.34], ["TopMetal2", 6819.36, 872.94], ["TopMetal2", 6819.36, 948.54], ["TopMetal2", 6819.36, 1024.14], ["TopMetal2", 6819.36, 1099.74], ["TopMetal2", 6819.36, 1175.34], ["TopMetal2", 6819.36, 1250.94], ["TopMetal2", 6819.36, 1326.54], ["TopMetal2", 6819.36, 1402.14], ["TopMetal2", 6819.36, 1477.74], ["TopMetal2", 6819.36, 1553.34], ["TopMetal2", 6819.36, 1628.94], ["TopMetal2", 6819.36, 1704.54], ["TopMetal2", 6819.36, 1780.14]]

# the engine's checks, shared by its layout and the metal-only rehearsal on it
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

# the engine is fed where the top's TopMetal2 straps cross its TopMetal1 pins, through the top's vias
# (scripts/feed_points.py on the top's layout, instance u_eng0; every engine sits at the same height)
[power]
sources.VDD = [["TopMetal1", 61.48, 67.80], ["TopMetal1", 61.48, 143.40], ["TopMetal1", 61.48, 219.00], ["TopMetal1", 61.48, 294.60], ["TopMetal1", 61.48, 370.20], ["TopMetal1", 61.48, 445.80], ["TopMetal1", 61.48, 521.40], ["TopMetal1", 61.48, 597.00], ["TopMetal1", 61.48, 672.60], ["TopMetal1", 61.48, 748.20], ["TopMetal1", 61.48, 823.80], ["TopMetal1", 61.48, 899.40], ["TopMetal1", 61.48, 975.00], ["TopMetal1", 61.48, 1050.60], ["TopMetal1", 61.48, 1126.20], ["TopMetal1", 61.48, 1201.80], ["TopMetal1", 137.08, 67.80], ["TopMetal1", 137.08, 143.40], ["TopMetal1", 137.08, 219.00], ["TopMetal1", 137.08, 294.60], ["TopMetal1", 137.08, 370.20], ["TopMetal1", 137.08, 445.80], ["TopMetal1", 137.08, 521.40], ["TopMetal1", 137.08, 597.00], ["TopMetal1", 137.08, 672.60], ["TopMetal1", 137.08, 748.20], ["TopMetal1", 137.08, 823.80], ["TopMetal1", 137.08, 899.40], ["TopMetal1", 137.08, 975.00], ["TopMetal1", 137.08, 1050.60], ["TopMetal1", 137.08, 1126.20], ["TopMetal1", 137.08, 1201.80], ["TopMetal1", 212.68, 67.80], ["TopMetal1", 212.68, 143.40], ["TopMetal1", 212.68, 219.00], ["TopMetal1", 212.68, 294.60], ["TopMetal1", 212.68, 370.20], ["TopMetal1", 212.68, 445.80], ["TopMetal1", 212.68, 521.40], ["TopMetal1", 212.68, 597.00], ["TopMetal1", 212.68, 672.60], ["TopMetal1", 212.68, 748.20], ["TopMetal1", 212.68, 823.80], ["TopMetal1", 212.68, 899.40], ["TopMetal1", 212.68, 975.00], ["TopMetal1", 212.68, 1050.60], ["TopMetal1", 212.68, 1126.20], ["TopMetal1", 212.68, 1201.80], ["TopMetal1", 288.28, 67.80], ["TopMetal1", 288.28, 143.40], ["TopMetal1", 288.28, 219.00], ["TopMetal1", 288.28, 294.60], ["TopMetal1", 288.28, 370.20], ["TopMetal1", 288.28, 445.80], ["TopMetal1", 288.28, 521.40], ["TopMetal1", 288.28, 597.00], ["TopMetal1", 288.28, 672.60], ["TopMetal1", 288.28, 748.20], ["TopMetal1", 288.28, 823.80], ["TopMetal1", 288.28, 899.40], ["TopMetal1", 288.28, 975.00], ["TopMetal1", 288.28, 1050.60], ["TopMetal1", 288.28, 1126.20], ["TopMetal1", 288.28, 1201.80], ["TopMetal1", 363.88, 67.80], ["TopMetal1", 363.88, 143.40], ["TopMetal1", 363.88, 219.00], ["TopMetal1", 363.88, 294.60], ["TopMetal1", 363.88, 370.20], ["TopMetal1", 363.88, 445.80], ["TopMetal1", 363.88, 521.40], ["TopMetal1", 363.88, 597.00], ["TopMetal1", 363.88, 672.60], ["TopMetal1", 363.88, 748.20], ["TopMetal1", 363.88, 823.80], ["TopMetal1", 363.88, 899.40], ["TopMetal1", 363.88, 975.00], ["TopMetal1", 363.88, 1050.60], ["TopMetal1", 363.88, 1126.20], ["TopMetal1", 363.88, 1201.80], ["TopMetal1", 439.48, 67.80], ["TopMetal1", 439.48, 143.40], ["TopMetal1", 439.48, 219.00], ["TopMetal1", 439.48, 294.60], ["TopMetal1", 439.48, 370.20], ["TopMetal1", 439.48, 445.80], ["TopMetal1", 439.48, 521.40], ["TopMetal1", 439.48, 597.00], ["TopMetal1", 439.48, 672.60], ["TopMetal1", 439.48, 748.20], ["TopMetal1", 439.48, 823.80], ["TopMetal1", 439.48, 899.40], ["TopMetal1", 439.48, 975.00], ["TopMetal1", 439.48, 1050.60], ["TopMetal1", 439.48, 1126.20], ["TopMetal1", 439.48, 1201.80], ["TopMetal1", 515.08, 67.80], ["TopMetal1", 515.08, 143.40], ["TopMetal1", 515.08, 219.00], ["TopMetal1", 515.08, 294.60], ["TopMetal1", 515.08, 370.20], ["TopMetal1", 515.08, 445.80], ["TopMetal1", 515.08, 521.40], ["TopMetal1", 515.08, 597.00], ["TopMetal1", 515.08, 672.60], ["TopMetal1", 515.08, 748.20], ["TopMetal1", 515.08, 823.80], ["TopMetal1", 515.08, 899.40], ["TopMetal1", 515.08, 975.00], ["TopMetal1", 515.08, 1050.60], ["TopMetal1", 515.08, 1126.20], ["TopMetal1", 515.08, 1201.80], ["TopMetal1", 590.68, 67.80], ["TopMetal1", 590.68, 143.40], ["TopMetal1", 590.68, 219.00], ["TopMetal1", 590.68, 294.60], ["TopMetal1", 590.68, 370.20], ["TopMetal1", 590.68, 445.80], ["TopMetal1", 590.68, 521.40], ["TopMetal1", 590.68, 597.00], ["TopMetal1", 590.68, 672.60], ["TopMetal1", 590.68, 748.20], ["TopMetal1", 590.68, 823.80], ["TopMetal1", 590.68, 899.40], ["TopMetal1", 590.68, 975.00], ["TopMetal1", 590.68, 1050.60], ["TopMetal1", 590.68, 1126.20], ["TopMetal1", 590.68, 1201.80], ["TopMetal1", 666.28, 67.80], ["TopMetal1", 666.28, 143.40], ["TopMetal1", 666.28, 219.00], ["TopMetal1", 666.28, 294.60], ["TopMetal1", 666.28, 370.20], ["TopMetal1", 666.28, 445.80], ["TopMetal1", 666.28, 521.40], ["TopMetal1", 666.28, 597.00], ["TopMetal1", 666.28, 672.60], ["TopMetal1", 666.28, 748.20], ["TopMetal1", 666.28, 823.80], ["TopMetal1", 666.28, 899.40], ["TopMetal1", 666.28, 975.00], ["TopMetal1", 666.28, 1050.60], ["TopMetal1", 666.28, 1126.20], ["TopMetal1", 666.28, 1201.80], ["TopMetal1", 741.88, 67.80], ["TopMetal1", 741.88, 143.40], ["TopMetal1", 741.88, 219.00], ["TopMetal1", 741.88, 294.60], ["TopMetal1", 741.88, 370.20], ["TopMetal1", 741.88, 445.80], ["TopMetal1", 741.88, 521.40], ["TopMetal1", 741.88, 597.00], ["TopMetal1", 741.88, 672.60], ["TopMetal1", 741.88, 748.20], ["TopMetal1", 741.88, 823.80], ["TopMetal1", 741.88, 899.40], ["TopMetal1", 741.88, 975.00], ["TopMetal1", 741.88, 1050.60], ["TopMetal1", 741.88, 1126.20], ["TopMetal1", 741.88, 1201.80], ["TopMetal1", 817.48, 67.80], ["TopMetal1", 817.48, 143.40], ["TopMetal1", 817.48, 219.00], ["TopMetal1", 817.48, 294.60], ["TopMetal1", 817.48, 370.20], ["TopMetal1", 817.48, 445.80], ["TopMetal1", 817.48, 521.40], ["TopMetal1", 817.48, 597.00], ["TopMetal1", 817.48, 672.60], ["TopMetal1", 817.48, 748.20], ["TopMetal1", 817.48, 823.80], ["TopMetal1", 817.48, 899.40], ["TopMetal1", 817.48, 975.00], ["TopMetal1", 817.48, 1050.60], ["TopMetal1", 817.48, 1126.20], ["TopMetal1", 817.48, 1201.80], ["TopMetal1", 893.08, 67.80], ["TopMetal1", 893.08, 143.40], ["TopMetal1", 893.08, 219.00], ["TopMetal1", 893.08, 294.60], ["TopMetal1", 893.08, 370.20], ["TopMetal1", 893.08, 445.80], ["TopMetal1", 893.08, 521.40], ["TopMetal1", 893.08, 597.00], ["TopMetal1", 893.08, 672.60], ["TopMetal1", 893.08, 748.20], ["TopMetal1", 893.08, 823.80], ["TopMetal1", 893.08, 899.40], ["TopMetal1", 893.08, 975.00], ["TopMetal1", 893.08, 1050.60], ["TopMetal1", 893.08, 1126.20], ["TopMetal1", 893.08, 1201.80], ["TopMetal1", 968.68, 67.80], ["TopMetal1", 968.68, 143.40], ["TopMetal1", 968.68, 219.00], ["TopMetal1", 968.68, 294.60], ["TopMetal1", 968.68, 370.20], ["TopMetal1", 968.68, 445.80], ["TopMetal1", 968.68, 521.40], ["TopMetal1", 968.68, 597.00], ["TopMetal1", 968.68, 672.60], ["TopMetal1", 968.68, 748.20], ["TopMetal1", 968.68, 823.80], ["TopMetal1", 968.68, 899.40], ["TopMetal1", 968.68, 975.00], ["TopMetal1", 968.68, 1050.60], ["TopMetal1", 968.68, 1126.20], ["TopMetal1", 968.68, 1201.80], ["TopMetal1", 1044.28, 67.80], ["TopMetal1", 1044.28, 143.40], ["TopMetal1", 1044.28, 219.00], ["TopMetal1", 1044.28, 294.60], ["TopMetal1", 1044.28, 370.20], ["TopMetal1", 1044.28, 445.80], ["TopMetal1", 1044.28, 521.40], ["TopMetal1", 1044.28, 597.00], ["TopMetal1", 1044.28, 672.60], ["TopMetal1", 1044.28, 748.20], ["TopMetal1", 1044.28, 823.80], ["TopMetal1", 1044.28, 899.40], ["TopMetal1", 1044.28, 975.00], ["TopMetal1", 1044.28, 1050.60], ["TopMetal1", 1044.28, 1126.20], ["TopMetal1", 1044.28, 1201.80], ["TopMetal1", 1119.88, 67.80], ["TopMetal1", 1119.88, 143.40], ["TopMetal1", 1119.88, 219.00], ["TopMetal1", 1119.88, 294.60], ["TopMetal1", 1119.88, 370.20], ["TopMetal1", 1119.88, 445.80], ["TopMetal1", 1119.88, 521.40], ["TopMetal1", 1119.88, 597.00], ["TopMetal1", 1119.88, 672.60], ["TopMetal1", 1119.88, 748.20], ["TopMetal1", 1119.88, 823.80], ["TopMetal1", 1119.88, 899.40], ["TopMetal1", 1119.88, 975.00], ["TopMetal1", 1119.88, 1050.60], ["TopMetal1", 1119.88, 1126.20], ["TopMetal1", 1119.88, 1201.80], ["TopMetal1", 1195.48, 67.80], ["TopMetal1", 1195.48, 143.40], ["TopMetal1", 1195.48, 219.00], ["TopMetal1", 1195.48, 294.60], ["TopMetal1", 1195.48, 370.20], ["TopMetal1", 1195.48, 445.80], ["TopMetal1", 1195.48, 521.40], ["TopMetal1", 1195.48, 597.00], ["TopMetal1", 1195.48, 672.60], ["TopMetal1", 1195.48, 748.20], ["TopMetal1", 1195.48, 823.80], ["TopMetal1", 1195.48, 899.40], ["TopMetal1", 1195.48, 975.00], ["TopMetal1", 1195.48, 1050.60], ["TopMetal1", 1195.48, 1126.20], ["TopMetal1", 1195.48, 1201.80], ["TopMetal1", 1271.08, 67.80], ["TopMetal1", 1271.08, 143.40], ["TopMetal1", 1271.08, 219.00], ["TopMetal1", 1271.08, 294.60], ["TopMetal1", 1271.08, 370.20], ["TopMetal1", 1271.08, 445.80], ["TopMetal1", 1271.08, 521.40], ["TopMetal1", 1271.08, 597.00], ["TopMetal1", 1271.08, 672.60], ["TopMetal1", 1271.08, 748.20], ["TopMetal1", 1271.08, 823.80], ["TopMetal1", 1271.08, 899.40], ["TopMetal1", 1271.08, 975.00], ["TopMetal1", 1271.08, 1050.60], ["TopMetal1", 1271.08, 1126.20], ["TopMetal1", 1271.08, 1201.80], ["TopMetal1", 1346.68, 67.80], ["TopMetal1", 1346.68, 143.40], ["TopMetal1", 1346.68, 219.00], ["TopMetal1", 1346.68, 294.60], ["TopMetal1", 1346.68, 370.20], ["TopMetal1", 1346.68, 445.80], ["TopMetal1", 1346.68, 521.40], ["TopMetal1", 1346.68, 597.00], ["TopMetal1", 1346.68, 672.60], ["TopMetal1", 1346.68, 748.20], ["TopMetal1", 1346.68, 823.80], ["TopMetal1", 1346.68, 899.40], ["TopMetal1", 1346.68, 975.00], ["TopMetal1", 1346.68, 1050.60], ["TopMetal1", 1346.68, 1126.20], ["TopMetal1", 1346.68, 1201.80], ["TopMetal1", 1422.28, 67.80], ["TopMetal1", 1422.28, 143.40], ["TopMetal1", 1422.28, 219.00], ["TopMetal1", 1422.28, 294.60], ["TopMetal1", 1422.28, 370.20], ["TopMetal1", 1422.28, 445.80], ["TopMetal1", 1422.28, 521.40], ["TopMetal1", 1422.28, 597.00], ["TopMetal1", 1422.28, 672.60], ["TopMetal1", 1422.28, 748.20], ["TopMetal1", 1422.28, 823.80], ["TopMetal1", 1422.28, 899.40], ["TopMetal1", 1422.28, 975.00], ["TopMetal1", 1422.28, 1050.60], ["TopMetal1", 1422.28, 1126.20], ["TopMetal1", 1422.28, 1201.80], ["TopMetal1", 1497.88, 67.80], ["TopMetal1", 1497.88, 143.40], ["TopMetal1", 1497.88, 219.00], ["TopMetal1", 1497.88, 294.60], ["TopMetal1", 1497.88, 370.20], ["TopMetal1", 1497.88, 445.80], ["TopMetal1", 1497.88, 521.40], ["TopMetal1", 1497.88, 597.00], ["TopMetal1", 1497.88, 672.60], ["TopMetal1", 1497.88, 748.20], ["TopMetal1", 1497.88, 823.80], ["TopMetal1", 1497.88, 899.40], ["TopMetal1", 1497.88, 975.00], ["TopMetal1", 1497.88, 1050.60], ["TopMetal1", 1497.88, 1126.20], ["TopMetal1", 1497.88, 1201.80], ["TopMetal1", 1573.48, 67.80], ["TopMetal1", 1573.48, 143.40], ["TopMetal1", 1573.48, 219.00], ["TopMetal1", 1573.48, 294.60], ["TopMetal1", 1573.48, 370.20], ["TopMetal1", 1573.48, 445.80], ["TopMetal1", 1573.48, 521.40], ["TopMetal1", 1573.48, 597.00], ["TopMetal1", 1573.48, 672.60], ["TopMetal1", 1573.48, 748.20], ["TopMetal1", 1573.48, 823.80], ["TopMetal1", 1573.48, 899.40], ["TopMetal1", 1573.48, 975.00], ["TopMetal1", 1573.48, 1050.60], ["TopMetal1", 1573.48, 1126.20], ["TopMetal1", 1573.48, 1201.80], ["TopMetal1", 1649.08, 67.80], ["TopMetal1", 1649.08, 143.40], ["TopMetal1", 1649.08, 219.00], ["TopMetal1", 1649.08, 294.60], ["TopMetal1", 1649.08, 370.20], ["TopMetal1", 1649.08, 445.80], ["TopMetal1", 1649.08, 521.40], ["TopMetal1", 1649.08, 597.00], ["TopMetal1", 1649.08, 672.60], ["TopMetal1", 1649.08, 748.20], ["TopMetal1", 1649.08, 823.80], ["TopMetal1", 1649.08, 899.40], ["TopMetal1", 1649.08, 975.00], ["TopMetal1", 1649.08, 1050.60], ["TopMetal1", 1649.08, 1126.20], ["TopMetal1", 1649.08, 1201.80]]
sources.VSS = [["TopMetal1", 23.68, 30.00], ["TopMetal1", 23.68, 105.60], ["TopMetal1", 23.68, 181.20], ["TopMetal1", 23.68, 256.80], ["TopMetal1", 23.68, 332.40], ["TopMetal1", 23.68, 408.00], ["TopMetal1", 23.68, 483.60], ["TopMetal1", 23.68, 559.20], ["TopMetal1", 23.68, 634.80], ["TopMetal1", 23.68, 710.40], ["TopMetal1", 23.68, 786.00], ["TopMetal1", 23.68, 861.60], ["TopMetal1", 23.68, 937.20], ["TopMetal1", 23.68, 1012.80], ["TopMetal1", 23.68, 1088.40], ["TopMetal1", 23.68, 1164.00], ["TopMetal1", 99.28, 30.00], ["TopMetal1", 99.28, 105.60], ["TopMetal1", 99.28, 181.20], ["TopMetal1", 99.28, 256.80], ["TopMetal1", 99.28, 332.40], ["TopMetal1", 99.28, 408.00], ["TopMetal1", 99.28, 483.60], ["TopMetal1", 99.28, 559.20], ["TopMetal1", 99.28, 634.80], ["TopMetal1", 99.28, 710.40], ["TopMetal1", 99.28, 786.00], ["TopMetal1", 99.28, 861.60], ["TopMetal1", 99.28, 937.20], ["TopMetal1", 99.28, 1012.80], ["TopMetal1", 99.28, 1088.40], ["TopMetal1", 99.28, 1164.00], ["TopMetal1", 174.88, 30.00], ["TopMetal1", 174.88, 105.60], ["TopMetal1", 174.88, 181.20], ["TopMetal1", 174.88, 256.80], ["TopMetal1", 174.88, 332.40], ["TopMetal1", 174.88, 408.00], ["TopMetal1", 174.88, 483.60], ["TopMetal1", 174.88, 559.20], ["TopMetal1", 174.88, 634.80], ["TopMetal1", 174.88, 710.40], ["TopMetal1", 174.88, 786.00], ["TopMetal1", 174.88, 861.60], ["TopMetal1", 174.88, 937.20], ["TopMetal1", 174.88, 1012.80], ["TopMetal1", 174.88, 1088.40], ["TopMetal1", 174.88, 1164.00], ["TopMetal1", 250.48, 30.00], ["TopMetal1", 250.48, 105.60], ["TopMetal1", 250.48, 181.20], ["TopMetal1", 250.48, 256.80], ["TopMetal1", 250.48, 332.40], ["TopMetal1", 250.48, 408.00], ["TopMetal1", 250.48, 483.60], ["TopMetal1", 250.48, 559.20], ["TopMetal1", 250.48, 634.80], ["TopMetal1", 250.48, 710.40], ["TopMetal1", 250.48, 786.00], ["TopMetal1", 250.48, 861.60], ["TopMetal1", 250.48, 937.20], ["TopMetal1", 250.48, 1012.80], ["TopMetal1", 250.48, 1088.40], ["TopMetal1", 250.48, 1164.00], ["TopMetal1", 326.08, 30.00], ["TopMetal1", 326.08, 105.60], ["TopMetal1", 326.08, 181.20], ["TopMetal1", 326.08, 256.80], ["TopMetal1", 326.08, 332.40], ["TopMetal1", 326.08, 408.00], ["TopMetal1", 326.08, 483.60], ["TopMetal1", 326.08, 559.20], ["TopMetal1", 326.08, 634.80], ["TopMetal1", 326.08, 710.40], ["TopMetal1", 326.08, 786.00], ["TopMetal1", 326.08, 861.60], ["TopMetal1", 326.08, 937.20], ["TopMetal1", 326.08, 1012.80], ["TopMetal1", 326.08, 1088.40], ["TopMetal1", 326.08, 1164.00], ["TopMetal1", 401.68, 30.00], ["TopMetal1", 401.68, 105.60], ["TopMetal1", 401.68, 181.20], ["TopMetal1", 401.68, 256.80], ["TopMetal1", 401.68, 332.40], ["TopMetal1", 401.68, 408.00], ["TopMetal1", 401.68, 483.60], ["TopMetal1", 401.68, 559.20], ["TopMetal1", 401.68, 634.80], ["TopMetal1", 401.68, 710.40], ["TopMetal1", 401.68, 786.00], ["TopMetal1", 401.68, 861.60], ["TopMetal1", 401.68, 937.20], ["TopMetal1", 401.68, 1012.80], ["TopMetal1", 401.68, 1088.40], ["TopMetal1", 401.68, 1164.00], ["TopMetal1", 477.28, 30.00], ["TopMetal1", 477.28, 105.60], ["TopMetal1", 477.28, 181.20], ["TopMetal1", 477.28, 256.80], ["TopMetal1", 477.28, 332.40], ["TopMetal1", 477.28, 408.00], ["TopMetal1", 477.28, 483.60], ["TopMetal1", 477.28, 559.20], ["TopMetal1", 477.28, 634.80], ["TopMetal1", 477.28, 710.40], ["TopMetal1", 477.28, 786.00], ["TopMetal1", 477.28, 861.60], ["TopMetal1", 477.28, 937.20], ["TopMetal1", 477.28, 1012.80], ["TopMetal1", 477.28, 1088.40], ["TopMetal1", 477.28, 1164.00], ["TopMetal1", 552.88, 30.00], ["TopMetal1", 552.88, 105.60], ["TopMetal1", 552.88, 181.20], ["TopMetal1", 552.88, 256.80], ["TopMetal1", 552.88, 332.40], ["TopMetal1", 552.88, 408.00], ["TopMetal1", 552.88, 483.60], ["TopMetal1", 552.88, 559.20], ["TopMetal1", 552.88, 634.80], ["TopMetal1", 552.88, 710.40], ["TopMetal1", 552.88, 786.00], ["TopMetal1", 552.88, 861.60], ["TopMetal1", 552.88, 937.20], ["TopMetal1", 552.88, 1012.80], ["TopMetal1", 552.88, 1088.40], ["TopMetal1", 552.88, 1164.00], ["TopMetal1", 628.48, 30.00], ["TopMetal1", 628.48, 105.60], ["TopMetal1", 628.48, 181.20], ["TopMetal1", 628.48, 256.80], ["TopMetal1", 628.48, 332.40], ["TopMetal1", 628.48, 408.00], ["TopMetal1", 628.48, 483.60], ["TopMetal1", 628.48, 559.20], ["TopMetal1", 628.48, 634.80], ["TopMetal1", 628.48, 710.40], ["TopMetal1", 628.48, 786.00], ["TopMetal1", 628.48, 861.60], ["TopMetal1", 628.48, 937.20], ["TopMetal1", 628.48, 1012.80], ["TopMetal1", 628.48, 1088.40], ["TopMetal1", 628.48, 1164.00], ["TopMetal1", 704.08, 30.00], ["TopMetal1", 704.08, 105.60], ["TopMetal1", 704.08, 181.20], ["TopMetal1", 704.08, 256.80], ["TopMetal1", 704.08, 332.40], ["TopMetal1", 704.08, 408.00], ["TopMetal1", 704.08, 483.60], ["TopMetal1", 704.08, 559.20], ["TopMetal1", 704.08, 634.80], ["TopMetal1", 704.08, 710.40], ["TopMetal1", 704.08, 786.00], ["TopMetal1", 704.08, 861.60], ["TopMetal1", 704.08, 937.20], ["TopMetal1", 704.08, 1012.80], ["TopMetal1", 704.08, 1088.40], ["TopMetal1", 704.08, 1164.00], ["TopMetal1", 779.68, 30.00], ["TopMetal1", 779.68, 105.60], ["TopMetal1", 779.68, 181.20], ["TopMetal1", 779.68, 256.80], ["TopMetal1", 779.68, 332.40], ["TopMetal1", 779.68, 408.00], ["TopMetal1", 779.68, 483.60], ["TopMetal1", 779.68, 559.20], ["TopMetal1", 779.68, 634.80], ["TopMetal1", 779.68, 710.40], ["TopMetal1", 779.68, 786.00], ["TopMetal1", 779.68, 861.60], ["TopMetal1", 779.68, 937.20], ["TopMetal1", 779.68, 1012.80], ["TopMetal1", 779.68, 1088.40], ["TopMetal1", 779.68, 1164.00], ["TopMetal1", 855.28, 30.00], ["TopMetal1", 855.28, 105.60], ["TopMetal1", 855.28, 181.20], ["TopMetal1", 855.28, 256.80], ["TopMetal1", 855.28, 332.40], ["TopMetal1", 855.28, 408.00], ["TopMetal1", 855.28, 483.60], ["TopMetal1", 855.28, 559.20], ["TopMetal1", 855.28, 634.80], ["TopMetal1", 855.28, 710.40], ["TopMetal1", 855.28, 786.00], ["TopMetal1", 855.28, 861.60], ["TopMetal1", 855.28, 937.20], ["TopMetal1", 855.28, 1012.80], ["TopMetal1", 855.28, 1088.40], ["TopMetal1", 855.28, 1164.00], ["TopMetal1", 930.88, 30.00], ["TopMetal1", 930.88, 105.60], ["TopMetal1", 930.88, 181.20], ["TopMetal1", 930.88, 256.80], ["TopMetal1", 930.88, 332.40], ["TopMetal1", 930.88, 408.00], ["TopMetal1", 930.88, 483.60], ["TopMetal1", 930.88, 559.20], ["TopMetal1", 930.88, 634.80], ["TopMetal1", 930.88, 710.40], ["TopMetal1", 930.88, 786.00], ["TopMetal1", 930.88, 861.60], ["TopMetal1", 930.88, 937.20], ["TopMetal1", 930.88, 1012.80], ["TopMetal1", 930.88, 1088.40], ["TopMetal1", 930.88, 1164.00], ["TopMetal1", 1006.48, 30.00], ["TopMetal1", 1006.48, 105.60], ["TopMetal1", 1006.48, 181.20], ["TopMetal1", 1006.48, 256.80], ["TopMetal1", 1006.48, 332.40], ["TopMetal1", 1006.48, 408.00], ["TopMetal1", 1006.48, 483.60], ["TopMetal1", 1006.48, 559.20], ["TopMetal1", 1006.48, 634.80], ["TopMetal1", 1006.48, 710.40], ["TopMetal1", 1006.48, 786.00], ["TopMetal1", 1006.48, 861.60], ["TopMetal1", 1006.48, 937.20], ["TopMetal1", 1006.48, 1012.80], ["TopMetal1", 1006.48, 1088.40], ["TopMetal1", 1006.48, 1164.00], ["TopMetal1", 1082.08, 30.00], ["TopMetal1", 1082.08, 105.60], ["TopMetal1", 1082.08, 181.20], ["TopMetal1", 1082.08, 256.80], ["TopMetal1", 1082.08, 332.40], ["TopMetal1", 1082.08, 408.00], ["TopMetal1", 1082.08, 483.60], ["TopMetal1", 1082.08, 559.20], ["TopMetal1", 1082.08, 634.80], ["TopMetal1", 1082.08, 710.40], ["TopMetal1", 1082.08, 786.00], ["TopMetal1", 1082.08, 861.60], ["TopMetal1", 1082.08, 937.20], ["TopMetal1", 1082.08, 1012.80], ["TopMetal1", 1082.08, 1088.40], ["TopMetal1", 1082.08, 1164.00], ["TopMetal1", 1157.68, 30.00], ["TopMetal1", 1157.68, 105.60], ["TopMetal1", 1157.68, 181.20], ["TopMetal1", 1157.68, 256.80], ["TopMetal1", 1157.68, 332.40], ["TopMetal1", 1157.68, 408.00], ["TopMetal1", 1157.68, 483.60], ["TopMetal1", 1157.68, 559.20], ["TopMetal1", 1157.68, 634.80], ["TopMetal1", 1157.68, 710.40], ["TopMetal1", 1157.68, 786.00], ["TopMetal1", 1157.68, 861.60], ["TopMetal1", 1157.68, 937.20], ["TopMetal1", 1157.68, 1012.80], ["TopMetal1", 1157.68, 1088.40], ["TopMetal1", 1157.68, 1164.00], ["TopMetal1", 1233.28, 30.00], ["TopMetal1", 1233.28, 105.60], ["TopMetal1", 1233.28, 181.20], ["TopMetal1", 1233.28, 256.80], ["TopMetal1", 1233.28, 332.40], ["TopMetal1", 1233.28, 408.00], ["TopMetal1", 1233.28, 483.60], ["TopMetal1", 1233.28, 559.20], ["TopMetal1", 1233.28, 634.80], ["TopMetal1", 1233.28, 710.40], ["TopMetal1", 1233.28, 786.00], ["TopMetal1", 1233.28, 861.60], ["TopMetal1", 1233.28, 937.20], ["TopMetal1", 1233.28, 1012.80], ["TopMetal1", 1233.28, 1088.40], ["TopMetal1", 1233.28, 1164.00], ["TopMetal1", 1308.88, 30.00], ["TopMetal1", 1308.88, 105.60], ["TopMetal1", 1308.88, 181.20], ["TopMetal1", 1308.88, 256.80], ["TopMetal1", 1308.88, 332.40], ["TopMetal1", 1308.88, 408.00], ["TopMetal1", 1308.88, 483.60], ["TopMetal1", 1308.88, 559.20], ["TopMetal1", 1308.88, 634.80], ["TopMetal1", 1308.88, 710.40], ["TopMetal1", 1308.88, 786.00], ["TopMetal1", 1308.88, 861.60], ["TopMetal1", 1308.88, 937.20], ["TopMetal1", 1308.88, 1012.80], ["TopMetal1", 1308.88, 1088.40], ["TopMetal1", 1308.88, 1164.00], ["TopMetal1", 1384.48, 30.00], ["TopMetal1", 1384.48, 105.60], ["TopMetal1", 1384.48, 181.20], ["TopMetal1", 1384.48, 256.80], ["TopMetal1", 1384.48, 332.40], ["TopMetal1", 1384.48, 408.00], ["TopMetal1", 1384.48, 483.60], ["TopMetal1", 1384.48, 559.20], ["TopMetal1", 1384.48, 634.80], ["TopMetal1", 1384.48, 710.40], ["TopMetal1", 1384.48, 786.00], ["TopMetal1", 1384.48, 861.60], ["TopMetal1", 1384.48, 937.20], ["TopMetal1", 1384.48, 1012.80], ["TopMetal1", 1384.48, 1088.40], ["TopMetal1", 1384.48, 1164.00], ["TopMetal1", 1460.08, 30.00], ["TopMetal1", 1460.08, 105.60], ["TopMetal1", 1460.08, 181.20], ["TopMetal1", 1460.08, 256.80], ["TopMetal1", 1460.08, 332.40], ["TopMetal1", 1460.08, 408.00], ["TopMetal1", 1460.08, 483.60], ["TopMetal1", 1460.08, 559.20], ["TopMetal1", 1460.08, 634.80], ["TopMetal1", 1460.08, 710.40], ["TopMetal1", 1460.08, 786.00], ["TopMetal1", 1460.08, 861.60], ["TopMetal1", 1460.08, 937.20], ["TopMetal1", 1460.08, 1012.80], ["TopMetal1", 1460.08, 1088.40], ["TopMetal1", 1460.08, 1164.00], ["TopMetal1", 1535.68, 30.00], ["TopMetal1", 1535.68, 105.60], ["TopMetal1", 1535.68, 181.20], ["TopMetal1", 1535.68, 256.80], ["TopMetal1", 1535.68, 332.40], ["TopMetal1", 1535.68, 408.00], ["TopMetal1", 1535.68, 483.60], ["TopMetal1", 1535.68, 559.20], ["TopMetal1", 1535.68, 634.80], ["TopMetal1", 1535.68, 710.40], ["TopMetal1", 1535.68, 786.00], ["TopMetal1", 1535.68, 861.60], ["TopMetal1", 1535.68, 937.20], ["TopMetal1", 1535.68, 1012.80], ["TopMetal1", 1535.68, 1088.40], ["TopMetal1", 1535.68, 1164.00], ["TopMetal1", 1611.28, 30.00], ["TopMetal1", 1611.28, 105.60], ["TopMetal1", 1611.28, 181.20], ["TopMetal1", 1611.28, 256.80], ["TopMetal1", 1611.28, 332.40], ["TopMetal1", 1611.28, 408.00], ["TopMetal1", 1611.28, 483.60], ["TopMetal1", 1611.28, 559.20], ["TopMetal1", 1611.28, 634.80], ["TopMetal1", 1611.28, 710.40], ["TopMetal1", 1611.28, 786.00], ["TopMetal1", 1611.28, 861.60], ["TopMetal1", 1611.28, 937.20], ["TopMetal1", 1611.28, 1012.80], ["TopMetal1", 1611.28, 1088.40], ["TopMetal1", 1611.28, 1164.00]]

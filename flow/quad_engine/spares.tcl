# spare cells (doc/floorplan.rst, "Spare cells")
# each cluster: master and count
set spare_kinds {sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 2}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_clock clk_core
# clusters on a grid no coarser than this across the area, which is the core
set spare_area core
# clusters keep this far from macros, clear of the rows where pin buffers and hold cells stand
set spare_macro_clearance 15
set spare_pitch {210 175}
# no standard cell farther than this from the nearest spare of each kind (scripts/spare_plan.py)
set spare_bound 315

run,level,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,note
p1,quad_engine,8dd5f6c,detail placement,0.397,0,-0.538,0.099 (placement),,526695,50.9,kit's own cell views; worst path from u_hs_o0 to its capture flop
p1,helix_finder,8dd5f6c,detail placement,0.988,0,-0.327,0.098 (placement),,932043,72.3,engine abstract from p1's placed engine
p2,quad_engine,575e582,detail placement,0.764,0,-0.416,0.093 (placement),,524986,50.8,cell views as sign-off reads them; 36 and 45 cells in the two channels
p2,helix_finder,575e582,detail placement,1.443,0,-0.153,0.098 (placement),,803741,74.1,
p3,quad_engine,575e582,detail placement,-0.916,0,-0.521,,,,51.1,read cone fenced without its select buffers
p4,quad_engine,575e582,detail placement,-1.292,0,-0.546,,,,51.0,fence members lost in the scan swap
p5,quad_engine,575e582,detail placement,0.967,0,-0.532,0.093 (placement),,529732,51.1,read cone and its buffers fenced; memory read slack +2.352
p5,helix_finder,575e582,detail placement,1.577,0,-0.089,0.098 (placement),,804207,74.1,engine abstract from p5's placed engine
p6,helix_finder,575e582,global placement,,,,,,,,regions over the whole spine: the placer found no room for the other cells (it reported 284% utilisation)
p7,helix_finder,575e582,detail placement,-0.864,,-0.352,0.095 (placement),,,74.2,FIFO regions over the engines' west halves; bus stage 3 to FIFO 3 failed
p8,helix_finder,575e582,detail placement,0.786,0,-0.446,0.096 (placement),,807706,74.2,regions over each engine's full width below an 80 um free band; functional WNS +1.060
p9,quad_engine,8dd5f6c,detail placement,0.988,0,-0.525,0.093 (placement),,534744,51.4,resets and scan_en as trees by location; memory read slack +2.352
p9,helix_finder,b7b1a60,detail placement,0.210,0,-0.331,0.098 (placement),,821513,74.3,reset trees; chain pins above their ends; regions below a free 40% of the spine
r1,quad_engine,f7c5858,final,1.080,0,0.036,0 (global route),0,515651,52.5,first route; sign-off: SRAM DIN slew 0.713 ns against 0.595; 12 ports without a buffer; M1.e and NW.b1 at u_hs_o0's top edge
r2,helix_finder,f7c5858,detail route,,,,0 (global route),380,,,stopped after eight iterations; same-net Metal1 markers at scan flops' SCD pins
r3,helix_finder,f7c5858,final,0.452,0,0.038,0 (global route),0,904239,74.4,vias kept inside Metal1 pins; flat shift setup -2.532 on rst_n in test mode
r4,quad_engine,12ce4b0,final,0.630,0,0.028,0 (global route),0,519359,52.7,port buffers; shift-mode setup repair keeps 4 ns of the reset bound for the top
r5,helix_finder,12ce4b0,final,0.543,0,0.010,0 (global route),0,891945,74.3,flat func hold -0.092 at scan_in ports; 83 loops through output port buffers
r6,quad_engine,12ce4b0,final,0.799,0,0.130,0 (global route),0,526270,53.1,signals from Metal2; SRAM halo 2.5 um; sign-off: DRC clean; DIN slew 0.712 ns on channel-long nets
r7,quad_engine,12ce4b0,final,0.797,0,0.115,0 (global route),0,525880,53.1,buffers beside SRAM inputs driven from over 150 um; SIGNOFF PASS
r8,helix_finder,12ce4b0,final,0.181,0,0.200,0 (global route),0,983481,75.1,top hold margin 0.2 ns; stale typical and fast engine views; one antenna net on a kept port net
r9,helix_finder,12ce4b0,final,0.775,0,0.200,0 (global route),0,963679,75.0,every corner's engine view; diodes at engine clock pins; engine chain pins over their engines; sign-off in runs/signoff_helix_finder.txt
r10a,helix_finder,12ce4b0,global route,,,,,,,,stopped by the diode check at a 25 um bound: engine_diode_109 26.84 um from its gate's pin; load diodes placed at the gates' origins
r10b,helix_finder,12ce4b0,final,,,,,,,,diodes on the site nearest their pin and in that site's fence; farthest 24.21 um; chains start and end on ungated registers; not signed off
r10c,helix_finder,12ce4b0,final,0.855,0,0.200,,,966447,75.0,diode bound 40 um; sign-off: antenna 0 nets; port skew 0.217 ns at mean 2.931; pclk fanout 11; shift recovery -0.158 ns on rst_n
r10d,helix_finder,12ce4b0,final,0.690,0,0.200,,,961031,74.9,inverters in the top's tree; clock nets over fanout 8 split by location; sign-off: port skew 0.261 ns; shift recovery -0.285 ns on rst_n
r10e,helix_finder,12ce4b0,final,1.237,0,0.200,0 (global route),0,955537,74.9,core reset synchroniser under rst_n; sign-off antenna clocks and timing pass but for the two pending rows they close; see r10_top_antenna_skew.rst
r11,helix_finder,39303af,final,0.422,0,0.200,0 (global route),0,979491,74.9,"RTL of the tag and merge rules (27632 cells after synthesis); sign-off groups other than bench: all pass, setup +0.092 ns on hit1_data[15] into the lane register, hold +0.104 ns, port skew within 0.5 ns"
r12,quad_engine,39f428f,final,0.797,0,0.115,0 (global route),0,525880,53.1,make signoff from a clean checkout; engine rebuilt equal to r7; SIGNOFF PASS (28 checks)
r12,helix_finder,39f428f,final,0.422,0,0.200,0 (global route),0,979491,74.9,make signoff from a clean checkout; equal to r11; SIGNOFF FAIL on record only (synth_cells and excepted_endpoints moved with the RTL); flat shift setup -0.737 ns on rst_n to u_eng0; curl-check fails as listed
r13,helix_finder,be94f64,final,0.255,0,0.200,0 (global route),0,983664,75.0,shift budget of 5.0 ns from rst_n to the engines' rst_n pins; flat shift setup +0.717 ns
r14,helix_finder,be94f64,final,0.320,0,0.200,0 (global route),0,985158,75.0,"setup repair margin 0.3 ns and shift 1.3 ns at the top; sign-off slack: func setup +0.126 ns (hit1_data[15] into the lane register) against +0.018 in r13, shift recovery on rst_n +0.115 against +0.015; flat func +0.372, shift +0.713"
r15,quad_engine,800de8e,final,0.797,0,0.115,0 (global route),0,525880,53.1,make signoff from a clean checkout; equal to r7; SIGNOFF PASS (28 checks)
r15,helix_finder,800de8e,final,0.320,0,0.200,0 (global route),0,985158,75.0,"make signoff from a clean checkout; equal to r14; SIGNOFF PASS (30 checks); project checks pass but curl-check, which is listed"
r16,quad_engine,20f1cbf,final,0.504,0,0.132,0 (global route),0,852080,51.8,first layout of the bin-relative search (43730 cells synthesized); ten scan chains; SRAM mask ties in the channel fences after a fast-corner slew miss (0.417 ns against 0.38); sign-off: every check passes but record (setup +0.332 ns)
r16,helix_finder,20f1cbf,final,0.247,0,0.197,0 (global route),,1047083,76.7,top margins fixed at their causes (hit1_data[15] and the test-mode reset); sign-off: gate-level runs fail from random starts (line-search bin register not reset); LVS and levels without the engine's own run; mutants 25 of 30
r17,quad_engine,bd10d40,final,0.540,0,0.136,0 (global route),0,854129,51.8,bin register's gate held open in reset; SIGNOFF PASS (28 checks) with --record; setup +0.325 ns and hold +0.110 ns at sign-off; engineering-change stage found nothing to repair
r17,helix_finder,bd10d40,final,0.288,0,0.199,0 (global route),,1057949,76.8,gate-level runs from random starts pass; sign-off: one slew limit missed (rebuffer4838/A 2.551 ns against 2.507 on a 3.6 mm net that the flow read at 1.35 ns); run stopped for r18
r18,helix_finder,bd10d40,final,0.283,0,0.141,0 (global route),0,1058528,76.8,engineering change buffered 89 nets over 1.5 mm on the routed database of r17; SIGNOFF OPEN (28 checks pass; mutants 25 of 30 listed) with --record; setup +0.272 ns (hit1_data[31]) hold +0.154 ns shift +0.654 ns IR 0.92%
r19,quad_engine,bd10d40,final,,,,,,,,make signoff from a clean checkout of 4cbc3f8 (31 min 56 s for both levels and the project checks); SIGNOFF PASS (28 checks); setup +0.325 ns hold +0.110 ns; same layout as r17
r19,helix_finder,bd10d40,final,,,,,,,,make signoff from a clean checkout of 4cbc3f8; SIGNOFF OPEN (29 pass; mutants 25 of 30 listed); setup +0.272 ns hold +0.154 ns shift +0.654 ns; same layout as r18; flat timing on sign-off's parasitics +0.324 / +0.110 ns
r20,quad_engine,bd10d40,final,,,,,,,,release 1.0: make signoff from a clean checkout of 708997a (35 min 22 s with the top and the project checks); SIGNOFF PASS (29 checks with the lock); --release SIGNOFF PASS; same GDS as r17 and r19
r20,helix_finder,bd10d40,final,,,,,,,,"release 1.0: SIGNOFF OPEN (30 pass; mutants 25 of 30 listed); --release SIGNOFF FAIL (mutants); make handoff 70 s, every view read back; flat timing on sign-off's parasitics +0.324 / +0.110 ns; same GDS as r18 and r19"
r21,quad_engine,bd10d40,final,,,,,,,,release 1.1: make signoff from a clean checkout of 57f1f8d (34 min 7 s with the top and the project checks); SIGNOFF PASS (29 checks with the lock); same GDS as r17 to r20
r21,helix_finder,bd10d40,final,,,,,,,,"release 1.1: SIGNOFF PASS (31 checks; mutants 26 of 30 with the room test); make handoff 68 s, every view read back; white-box checks 13 of 13 and 4 of 4 survivors caught; same GDS as r18 to r20"
r22,quad_engine,bd10d40,final,0.711,0,0.138,0 (global route; 149 routing-grid edges over the kept capacity by 207 tracks with tracks left),0,849410,61.6,outline at 53% starting utilisation (1687.20 x 1213.38 um die); pins 3 um long; SIGNOFF PASS (30 checks with the die-area goal) after --record of placement slack power routing; setup +0.518 ns hold +0.124 ns at sign-off
r22,helix_finder,bd10d40,final,0.419,0,0.199,0 (global route),0,1049540,74.5,four such engines (6829.44 x 1863.54 um die); the distributor's bus and head registers and the hit-bus stages in bands (longest register-to-register connection 1437 um); scan-shift ECO stage and port buffers after shift repair; SIGNOFF PASS (30 checks with both goals) with --record; setup +0.393 ns hold +0.160 ns shift +1.210 ns IR 0.84%
r23,helix_finder,bd10d40,final,,,,,,,,release attempt from a clean checkout of 053f780: make signoff 2305 s with engine and top SIGNOFF PASS (30 and 31 checks) and every project check but the listed curling-track check; make handoff failed in its own test (the GDS case held the engine to release 1.1's extent); stopped for r24
r24,helix_finder,bd10d40,final,,,,,,,,release attempt from a clean checkout of 4e4ccfd: make signoff 2060 s with engine and top SIGNOFF PASS and every project check but the listed curling-track check; make handoff 73 s; engine release run SIGNOFF PASS in 549 s; stopped in the top's release run once its layout was superseded (runs/r22_outline.rst steps 5 to 7)
r25,quad_engine,bd10d40,final,0.711,0,0.138,0 (global route),0,849410,61.6,release 1.2: make signoff from a clean checkout of a64576a (2573 s with the top and the project checks); SIGNOFF PASS (30 checks with the die-area goal); --release PASS in 547 s; same GDS as r22 to r24
r25,helix_finder,bd10d40,final,0.419,0,0.199,0 (global route),0,1049540,74.5,release 1.2: SIGNOFF PASS (31 checks with both goals); setup +0.393 ns hold +0.160 ns shift +1.210 ns IR 0.84%; make handoff 73 s with 13 of 13 bad inputs caught; --release PASS in 1103 s; CI 10 of 10 on the same commit; same GDS as the final layout of r22
r26,quad_engine,bd10d40,final,0.682,0,0.138,0 (global route),0,867846,62.5,working build of release 1.3: 52 spare clusters (780 spares and 208 ties) after the scan stitch; routed-database repair holds loads to the limit at sign-off's 1.12 capacitance scale (one net at 308.8 fF of 300 before); SIGNOFF PASS with --record; setup +0.518 ns hold +0.121 ns shift +3.944 ns IR 0.07%; metal-only rehearsal SIGNOFF PASS (frozen base layers pins outline; 3 nets routed again); kit's extra DRC rules PASS in 4807 s
r26,helix_finder,bd10d40,final,0.364,0,0.199,0 (global route),0,1065452,74.6,working build of release 1.3: 54 spare clusters (810 spares and 216 ties) on an 18 x 3 grid over the spine (a 17 x 3 grid left a cell 317.6 um from a spare mux); SIGNOFF PASS with --record; setup +0.312 ns hold +0.164 ns shift +1.592 ns IR 0.87%; flat func +0.471 / +0.130 ns shift +1.447 ns
r26,helix_finder,bd10d40,final,0.175,0,0.197,0 (global route),0,1066579,74.6,working build of release 1.3 rebuilt with the top's own 32 scan pins held at release 1.2's places (commit ecfdac4; PN-1): SIGNOFF PASS with --record; setup +0.209 ns (hit1_data[15] through two hold delay cells into the distributor's lane-1 register) hold +0.152 ns shift +1.175 ns IR 0.87%; all 335 pins equal to release 1.2's
r27,helix_finder,bd10d40,final,,,,,,,,release attempt from a clean checkout of 144489e: make signoff 2591 s with engine and top SIGNOFF PASS; make handoff 91 s; make compare-release failed on the top's own 32 scan pins (up to 814 um from release 1.2's places; PN-1); stopped in the metal-only rehearsal
r28,quad_engine,bd10d40,final,,,,,,,,release attempt from a clean checkout of 43cfea0: engine SIGNOFF PASS in make signoff with both GDS files byte for byte those of r26; stopped when its machine was shut down during the top's sign-off; its build folder was lost
r29,quad_engine,bd10d40,final,0.682,0,0.138,0 (global route),0,867858,62.5,release 1.3: make signoff from a clean checkout of 43cfea0 (4969 s with the top and the project checks; beside CI and the kit's extra DRC rules on the top); SIGNOFF PASS (30 checks with the die-area goal); same GDS as r26 (MD5 c034dfe0); make metal-eco 1546 s with its sign-off SIGNOFF PASS (frozen 0 changes to base layers pins outline; 3 nets routed again in 5 s); --release PASS in 1295 s
r29,helix_finder,bd10d40,final,0.175,0,0.197,0 (global route),0,1066579,74.6,release 1.3: SIGNOFF PASS (31 checks with both goals); setup +0.209 ns hold +0.152 ns shift +1.175 ns IR 0.87%; flat func +0.366 / +0.130 ns shift +0.908 ns; make handoff 211 s with 13 of 13 bad inputs caught; make compare-release: size and all 335 top and 137 engine pins as in release 1.2; same GDS as r26 (MD5 0e1dfaca); --release PASS in 2142 s; CI 10 of 10 on the same commit in 2523 s
r30,helix_finder,4dfb982,final,0.226,0,0.157,7 gcells over by 1 (global route),0,1058327,74.6,working build of release 1.4 with the mended bridge and register file and the top's rst_n budget of 3.944 ns to the engines' pins (SB-1): shift repair took the placed budget from -1.002 ns to +0.253 ns; sign-off passed all but DRC (KLayout stopped by the out-of-memory killer beside CI and the extra DRC rules) and LVS and levels (the engine's report was not in place) before --record; figures as r31 (the same GDS)
r31,helix_finder,4dfb982,final,0.226,0,0.157,7 gcells over by 1 (global route),0,1058327,74.6,release attempt from a clean checkout of e5a5bdd: make signoff 3817 s with engine SIGNOFF PASS (30) and top SIGNOFF PASS (31); top GDS that of r30 (MD5 48cb878f); the top's floorplan check failed: hit-bus connection of 1598 um from g_bus_stage[3] bit 105 to u_track_out.fq_info[1] (HB-2); curl-check fails as listed; top mutants 27 of 30
r32w,helix_finder,4dfb982,final,0.071,0,0.144,19 gcells over by 1 (global route),0,1061302,74.6,working build with the track output's frame queue in a band (HB-2) and clock drivers over 0.25 ns of slew sized up (9 drivers): SIGNOFF PASS with --record (1698 s); setup +0.071 ns (hit1_data[31] through hold delay cells into the distributor's lane-1 register) shift +0.955 ns port skew 0.228 ns; longest hit-bus connection 1412 um; flat func +0.265 / +0.130 ns shift +1.586 ns; an earlier layout with the band alone failed port skew (0.514 ns at g_port[2].u_port.cfg_wdata[0]) in a sign-off that a rebuild at 4 threads overlapped
r32,quad_engine,4dfb982,final,0.518,0,0.121,0 (global route),0,867858,62.5,release 1.4: make signoff from a clean checkout of 5489dba (3565 s with the top and the project checks; beside CI); SIGNOFF PASS (30 checks with the die-area goal); same GDS as release 1.3 (MD5 c034dfe0); --release PASS in 1372 s; make compare-release: size and all 137 pins as in release 1.3
r32,helix_finder,4dfb982,final,0.071,0,0.144,19 gcells over by 1 (global route),0,1061302,74.6,release 1.4: SIGNOFF PASS (31 checks with both goals); same GDS as r32w (MD5 8516f5cc); setup +0.071 ns hold +0.144 ns shift +0.955 ns IR 0.87% port skew 0.228 ns; flat func +0.265 / +0.130 ns shift +1.586 ns; every project check passes but the listed curl-check; make handoff 166 s with 13 of 13 bad inputs caught and models within 0.005 ns; make compare-release fails: 212 of 335 top pins moved along their edges from release 1.3's places; --release PASS in 2110 s; CI 10 of 10 on the same commit in 1719 s
r29b,helix_finder,43cfea0,final,0.209,0,0.152,13 gcells over by 1 (global route),0,1066579,74.6,release 1.3 built again from a clean checkout of 43cfea0 for make compare-release and make pin-places: make signoff and make handoff; engine and top GDS byte for byte r29's (MD5 c034dfe0 and 0e1dfaca); sign-off fails at both levels on the lock check alone (and the top's level check) since the lock now holds release 1.4's top bench; hand-off exit 0
r33w,helix_finder,4dfb982,final,0.413,0,0.154,14 gcells over by 1 (global route),0,1059804,74.6,working build of f06e0b9 with every top pin held at release 1.3's place (333 ports from flow/helix_finder/pin_places.tcl): sign-off passes all but the record check (recorded setup +0.071 ns); --record then SIGNOFF PASS; compare with r29b's abstract and floorplan passes; project checks pass but the listed curl-check; engine GDS release 1.3's (c034dfe0)
r33,quad_engine,4dfb982,final,0.518,0,0.121,0 (global route),0,867858,62.5,release 1.5: make signoff from a clean checkout of 36dd83b (1894 s with the top and the project checks; beside CI); SIGNOFF PASS (30 checks with the die-area goal); same GDS as release 1.3 (MD5 c034dfe0); make compare-release: size and all 137 pins as in release 1.3
r33,helix_finder,4dfb982,final,0.413,0,0.154,14 gcells over by 1 (global route),0,1059804,74.6,release 1.5: SIGNOFF PASS (31 checks with both goals); same GDS as r33w (MD5 1936c438); setup +0.413 ns (hit0_data[31] through hold delay cells into the distributor's lane-0 register) hold +0.154 ns shift +0.849 ns IR 0.87% port skew 0.212 ns; flat func +0.518 / +0.130 ns shift +1.675 ns; hit bus longest 1390 um; every project check passes but the listed curl-check; make handoff 69 s with 13 of 13 bad inputs caught and models within 0.012 ns; make compare-release against r29b passes: all 335 top pins with the same shapes and layers; CI 11 of 11 on the same commit in 1325 s

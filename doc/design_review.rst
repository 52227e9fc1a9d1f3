Design review
=============

The architecture plan was reviewed before any RTL was written, by readers who
had no part in it and were given only the requirements and the plan. Each
finding below has its failing case, the fix taken into the specification and
the test or run that shows it closed. Runs are named as the testbench names
them (``helix_finder_tb +test=NAME`` at the top, ``quad_engine_tb +test=NAME``
in the engine). The last column gives the state at the commit that the README
names.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 18 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-01
     - high
     - A window of one bin each side holds at most 12 hits, so with
       ``MISS_MAX`` = 2 no segment is ever emitted.
     - The window is bin b and two neighbours each side (20 slots), and
       three each side (28 slots) since DR-41.
     - top ``window``, engine ``window``: 14 layers over seven bins give a
       segment, 13 layers none, 14 layers over eight bins none
     - closed
   * - DR-02
     - high
     - The early lane's hits of slice T+1 overtake the close and mix
       slices. A lane that stops never closes its slice.
     - Lane state machine with the held word, skid entries, buffer toggle at
       each close, lane time-out with the lane-missing flag.
     - top ``skew``: skews of 1, 20 and 250 cycles and a stopped lane,
       against the model
     - closed
   * - DR-03
     - high
     - Hits of the next slice are already in the map when the swap must
       wait, and reach the write stage with no free buffer.
     - Admission at the map input from the fixed search schedule, close at
       the write stage, ``SLICE_MIN`` with back-pressure and the short flag.
     - top ``slices``, engine ``admission``: busy, short and empty slices
       back to back, the ready pattern
     - closed
   * - DR-04
     - high
     - Overlap copies fall below bin 0, (0, 500) gives bin 128, and
       (-32768, -1) wraps when rotated in 16 bits.
     - Bins span the quadrant plus eight margin bins each side, half-open
       quadrant tests, 17-bit local coordinates, window capped at 19.
     - top ``boundary``: those three hits and a track across each quadrant
       boundary found on both sides
     - closed
   * - DR-05
     - high
     - A reset of one domain alone breaks the APB crossing or leaves two
       copies of the configuration.
     - Register file in ``clk_core`` only, four-phase request and
       acknowledge, core-in-reset flag ends accesses with ``apb_pslverr``,
       configuration written only while disabled.
     - top ``resets``: each reset alone in mid-traffic, an access in the first
       cycle after each, an access during core reset
     - closed
   * - DR-06
     - high
     - A full segment FIFO drops the end-of-slice beat, and the top's list
       never closes.
     - Separate end beat with a kept FIFO entry and the dropped flag, which
       also closes an empty list.
     - top ``flood``, engine ``segfifo``: segment flood with the port held
       off, frame on time with the drop flag
     - closed
   * - DR-07
     - high
     - The engine as first planned needs about 44,000 cells.
     - One hit a cycle through the columns, multiplies of 12 x 10 bits,
       per-slot d-bins of five bins instead of full masks.
     - first synthesis counted by unit (``runs/cells_by_unit.rst``): 26,619 cells at four columns, 24,046 at three, so ``N_COL`` = 3; the engine stays 34% over the estimate and inside its 36,000-cell ceiling
     - closed
   * - DR-08
     - medium
     - FIFOs of 16 entries do not cover the credit loop to ``u_eng3``, and
       a burst into one quadrant stops both lanes.
     - FIFO depth from the credit loop, one single-write FIFO per lane,
       rotation at the FIFO exit.
     - top ``flood`` (burst into quadrant 3), top ``workload``
       (``hits_per_kcycle``)
     - closed
   * - DR-09
     - high
     - A spine at average utilisation has no room for the segment memories
       and the buses at its centre.
     - Collector, segment memories, chaining and track output at the east
       end above ``u_eng3``, spine height from that cross-section.
     - top floorplan and routing with no overflow and no router violations (run r9, ``runs/routing.rst``), routed picture ``doc/images/helix_finder_routed.png``; no separate congestion map is committed
     - closed
   * - DR-10
     - high
     - Hold into the SRAMs was budgeted from the wrong table, and the clock
       skew rule pointed the wrong way.
     - SRAM clock never later than the flops around it, hold from the slow
       tables, a row in each channel for delay cells.
     - engine hold at every corner after the tree, and the engine sign-off run (SIGNOFF PASS, hold +0.088 ns at the fast corner, ``runs/signoff_quad_engine.txt``)
     - closed
   * - DR-11
     - medium
     - Configuration written while traffic runs mixes coefficients of two
       writes within a slice.
     - Configuration written only while disabled.
     - top ``apb``: the refused write
     - closed
   * - DR-12
     - medium
     - The d-bin wraps in three bits.
     - A d-bin outside 0 to 7 is ignored.
     - top ``window``, engine ``window``: rho just past each end of the range
     - closed
   * - DR-13
     - high
     - The close word has x = y = 0 and would be dropped by the r2 = 0 check.
     - Close words bypass the arithmetic checks.
     - top ``resets``, engine ``map``: close-only words of zero coordinates
     - closed
   * - DR-14
     - low
     - A 32-bit segment and a 2-bit engine number do not fit a 32-bit word.
     - The engine segment has 29 bits.
     - top ``tracks``: engine numbers in the track words
     - closed
   * - DR-15
     - medium
     - The map's stages summed to 16 cycles without naming the write edge.
     - Edges named, write at edge 17 at the latest, an assertion in the RTL.
     - the RTL assertion, checked in every engine and top run
     - closed
   * - DR-16
     - medium
     - Back-to-back slices need the chain table freed and a bound on the
       frame latency.
     - Tracks copied to a frame buffer, ``OUT_LAT`` from the worst case,
       the late flag.
     - top ``slices``, top ``late``
     - closed
   * - DR-17
     - high
     - The engines' clock insertion delay must be balanced by the top's
       tree.
     - Tree balanced from the engines' timing views, flat timing across the
       hierarchy.
     - flat timing of the top with the four engines' final netlists and parasitics: paths across the engine edge +1.670 ns setup at slow and +0.214 ns hold at fast (``runs/project_checks.txt``)
     - closed
   * - DR-18
     - medium
     - The CLEO-III rule allows two missing layers in each half, four in all,
       while the requirement allows two of 16.
     - ``MISS_MAX`` = 2 in total and ``MISS_HALF`` = 2 a half, both
       programmable.
     - top ``window``, engine ``window``: per-half cases
     - closed

Changes after the review
------------------------

The specification changes the plan in one place. The segment list of a slice
is kept in four regions of 64 entries, one for each engine, instead of one list
of 256 segments in arrival order. In arrival order the list, and so the chain
numbers and the track slots, would depend on when each engine's segments cross
the spine, and the frame could not be predicted cycle for cycle from the
ports. A slice still holds 256 segments, but at most 64 from one engine. This
change, with the rest of the specification, went to a second review under the
same rules. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 18 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-19
     - medium
     - Segment order in a list of 256 in arrival order depends on spine
       timing, so tracks cannot match a model cycle for cycle.
     - Four regions of 64 entries, chaining engine by engine.
     - top ``tracks``, ``workload``
     - closed
   * - DR-20
     - high
     - Lanes open with different tags (after reset, or a lane that resumes after a time-out) feed two slices at once.
     - One open slice tag for the block. A word of another tag ends the slice for its lane, whatever that lane did before.
     - top ``skew``: a stopped lane that resumes with a later tag, lanes starting with different tags
     - closed
   * - DR-21
     - high
     - Clearing ENABLE in mid-slice leaves the slice open forever, so STATUS.BUSY never falls and configuration can change under it.
     - Clearing ENABLE closes the open slice as a time-out would. Configuration writes also need BUSY low.
     - top ``apb``: disable in mid-slice, then a configuration write
     - closed
   * - DR-22
     - medium
     - The edge at which hitN_ready falls was not fixed, and a skid word behind the ending word had no defined slice.
     - At most one word after the ending word, held in order. Ready low from then until the close.
     - top ``skew``, ``slices``: acceptance pattern against the rule
     - closed
   * - DR-23
     - medium
     - The admission rule gave swaps 513 cycles apart, not 520, and the FIFO depth ahead of a close was not stated.
     - Admission at edge a only if a + 17 >= s + 520, and s + 524 since the seven-bin window (DR-41). Two FIFOs of 16 ahead of each engine.
     - engine ``admission``: a close offered too early waits exactly to the stated edge
     - closed
   * - DR-24
     - medium
     - u12 saturates for r below about 4096, so near hits land in wrong d-bins without being counted.
     - Range check at 2^16 on U and V, so u12 never saturates and near hits are dropped and counted.
     - engine ``map``: hits at r = 2000 dropped, r = 4200 kept
     - closed
   * - DR-25
     - medium
     - With N_COL of 5 or 6 a window can give more segments than one FIFO write a cycle takes.
     - The FIFO takes ceil(N_COL / 4) writes a cycle.
     - top bench at ``N_COL`` of 5 and 6 on copies of the RTL in the four-state simulator only; not under sign-off, since this design has four columns, which one write a cycle serves
     - open
   * - DR-26
     - medium
     - Bin overflow from both lanes and segment drops in a flood make the frame unpredictable with no flag.
     - Bin-full flag in the end beat and the header. Both cases listed as free in the interface.
     - top ``flood``, engine ``store``
     - closed
   * - DR-27
     - medium
     - A short rst_n pulse can go unseen by the bridge, and the core can carry out a write that was already ended with an error.
     - rst_n sets the pclk flag asynchronously. The core acts on a request only after seeing it low after reset. Outcome window stated.
     - top ``resets``: short core reset during a write, access in the first cycle after; ``reset_pulse`` (AR-1)
     - closed
   * - DR-28
     - low
     - The time-out boundary against SLICE_MIN was not defined.
     - Lane-missing judged at the close edge. Later words of the closed slice are stale (DR-35).
     - top ``skew``: time-out shorter than SLICE_MIN
     - closed
   * - DR-29
     - low
     - Ending words accepted before the close were said to belong to the closed slice.
     - Held words belong to later slices.
     - top ``skew``
     - closed
   * - DR-30
     - low
     - D_OFF had no stated sign.
     - D_OFF is 16-bit signed.
     - engine ``cfg``: negative D_OFF
     - closed
   * - DR-31
     - low
     - Two engine port budgets of 4.35 ns exceed the period.
     - 4.347 ns on each side.
     - engine constraints at 4.347 ns, held by the sdc check of the engine sign-off run
     - closed
   * - DR-32
     - low
     - Chaining and the collector can claim one macro port in the same cycle.
     - Chaining first, the collector waits.
     - top ``late`` with OUT_LAT at its maximum
     - closed
   * - DR-33
     - low
     - Whether stale hits count in CNT_HITS was not stated.
     - They count in CNT_HITS and CNT_STALE.
     - top ``skew``: counters after a time-out
     - closed
   * - DR-34
     - high
     - A curling track cannot give a segment. The first cause is the requirement's rule of two missing layers: a track of D below 28,000 turns back before its 14th layer (D = 24,000 crosses layers 0 to 9 only), so no window of any width holds 14 layers. From 28,000 to 30,000 the 14 to 16 layers crossed spread over 39 to 57 degrees, 48 to 72 bins, against a window of seven.
     - None in this design. A search of that span needs a correction for each of some 60 windows for every hit, or an accumulator for each window, column and d-bin over it, beyond the engine's intake rate and size. The specification states the acceptance (Track acceptance), with the layer rule first (LS-4).
     - ``make curl-check``: 0 of 32 curling tracks found (D = 24,000 to 30,000), 24 of 24 band tracks found, on the engine's RTL and on the model
     - open
   * - DR-35
     - high
     - Hits of a slice that a time-out has closed arrive after the close. The case as first put, one silent slice, was already handled, since the lane drained the closed tag. A lane silent through two time-out closes that then resumed with its oldest hits was held for ever, because its drain tag had moved on and every old word ended the next slice.
     - Tags compared modulo 2048. A word older than the open slice is stale, dropped and counted, and never ends or opens a slice. After a close the older held tag opens the next slice.
     - top ``timeout_resume``: the case, two silent slices, tags across the wrap
     - closed
   * - DR-36
     - medium
     - Slices whose lanes end them 10 or 100 cycles after the previous close would get overlapping frames or late tracks if the spacing acted only in the engine.
     - Already in the plan. The distributor holds the close to ``SLICE_MIN`` after the previous one, and ``OUT_LAT`` counts from the held close.
     - top ``early_close``: closes held to 560 cycles, headers exactly ``OUT_LAT`` later, no overlap, no late flag, short flag set
     - closed
   * - DR-37
     - high
     - Which four hits a bin keeps, and so whether a segment is emitted, depended on the round-robin merge of an engine's two lane FIFOs, which the model cannot know from the ports. The bench left such frames out of the exact comparison.
     - Segment order was already fixed by the engines' own regions in the segment memory (DR-19). The lane FIFOs are now merged in hit-bus order, lane 0 first in a cycle, and the model compares every such frame exactly. Which segments a full segment FIFO drops in a flood of more than 15 from one engine still depends on the collector's phase (DR-26).
     - top ``bin_order``, and the workload and random runs with no frame left out for bin overfill
     - closed
   * - DR-38
     - medium
     - Balancing the top's tree to the engines' insertion delay would leave ``hitN_ready`` about 0.5 ns late against 5.65 ns if the budget counted from the clock port.
     - Already in the plan. Port budgets count from the mean clock arrival at the port registers, as sign-off times them, and the chip's tree delivers ``clk_core`` early by the block's insertion delay (integration notes). The ready flops sit at the mean and within the port-skew limit.
     - sign-off timing and clocks of the top in run r15: ``hit0_ready`` +1.708 ns and ``hit1_ready`` +1.771 ns of setup slack at slow, port registers within 0.370 ns of their mean of 2.616 ns
     - closed
   * - DR-39
     - medium
     - A bin keeps four hits, so a straight track loses its fifth hit in a bin. Complete tracks are lost above D = 330,000, and tracks with two missing layers above 275,000.
     - None in this design, for the same reason as DR-34.
     - ``runs/band_scan.txt``; ``make curl-check``: not found at D = 400,000 and 800,000
     - open

Line-search amendment
---------------------

A review of the landed design found that the angle columns were fixed in the
engine's frame (DR-40). The plan was amended to columns relative to each
window's bin, and a reviewer given only the requirements and the amended plan
worked cases through it (LS-1 to LS-5). The specification's new sections were
then read once more by a reviewer who had no part in them, which gave DR-41 to
DR-43.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 18 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-40
     - high
     - Columns fixed in the engine's frame find a track only where its normal lies within a d-bin's tolerance of a column angle. With columns at 0, 45 and 90 degrees a track of diameter ten times the outer radius, whose normal lies 85 to 87 degrees from its hits, is found only near azimuths of about 5 and 85 degrees. The benches passed because they built tracks at the column angles.
     - Column k of window b stands for the normal at P(b) + A_k, computed once a hit at its own bin's angle with its derivative and corrected to each window.
     - top ``band``: tracks anywhere on the circle across the band, each found and chained once; top ``line_search``: tracks at mid-quadrant and 22.5 degrees in every engine; engine ``band``
     - closed
   * - LS-1
     - high
     - With pseudo-angle bins (0.51 degrees on the axes, 1.02 on the diagonal) every diameter has an azimuth where 15% or fewer of its tracks are found.
     - Bins of equal angle, 90/112 degrees, from a 12-bit quotient and 56 thresholds.
     - top ``line_search``: tracks at the axis bins, 22.5, 45 and 67.5 degrees; top ``band``
     - closed
   * - LS-2
     - high
     - A single column with single d-bins holds a track only within about one degree, so three columns leave one bend sign with one column and lose ranges of the band.
     - Pairs of adjacent d-bins and ``N_COL`` = 4, two columns for each bend sign.
     - top ``line_search``: both bend signs at 200,000, 235,000 and 270,000 in every engine; top ``band``
     - closed
   * - LS-3
     - medium
     - One track seen by two windows and by both columns of its bend sign gives segments whose d-bins differ by up to two, so it became two chains.
     - Chaining compares d-bins brought to a common angle with ``SLOPE``.
     - top ``line_search``: six tracks with segments in several windows and both columns, one track word each; with ``SLOPE`` = 0 the same run fails (16 tracks for 6)
     - closed
   * - LS-4
     - medium
     - The stated cause and figures for curling tracks were wrong.
     - The specification names the requirement's layer rule as the first cause, with the figures of DR-34.
     - ``make curl-check`` with D below and within 28,000 to 30,000, failing as listed
     - closed
   * - LS-5
     - low
     - With accumulators, a window still being judged while the next bin's first slot arrives needs a sixth set of masks.
     - The columns keep each slot's d-bins for the windows still to be judged, and the history does not move during the four judge cycles.
     - top ``line_search``: a track ending in slot 3 of a bin and another starting in slot 0 of the next, both found
     - closed
   * - DR-41
     - high
     - With a window of five bins, a track that lacks one or two layers often does not fit: at D = 210,000 with layer 7 missing, layers 1 to 14 span six bins. The scan of the integer steps lost 762 of 3,000 tracks at 215,000 with one layer missing and found no diameter every time with two missing, against the requirement's rule of two missing layers.
     - The window holds three bins on each side (28 slots, seven d-bins a slot and column, 524 cycles a slice). Tracks with up to two missing layers are found from 195,000 to 275,000.
     - ``runs/band_scan.txt``; top ``band``: tracks with one and two missing layers across the stated band
     - closed
   * - DR-42
     - medium
     - u, the hit's distance along its bin's centre, reaches 11,567 for hits near the diagonal at the map's inner limit, over the 14 bits first planned.
     - u has 15 bits. The specification gives the width of every step.
     - engine ``map`` and ``search``, and the reference model's checks
     - closed
   * - DR-43
     - low
     - The column's bend sign comes from ``COL_ANG`` while the engines use C_k and S_k, so software can program them to disagree.
     - Stated in the specification: the three registers of a column must agree.
     - none (a programming rule)
     - closed

Hand-off findings
-----------------

Writing and checking the hand-off views on the final databases of run r19
found the following; each was measured, not reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 18 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-44
     - medium
     - Flat timing read the router's own extraction at both corners, nominal,
       with a median net capacitance 8.2% above the parasitics that sign-off
       reads; sign-off times the fast corner with 0.88 of those. Hold across
       the hierarchy was read on heavier wires than sign-off's, and setup on
       lighter ones.
     - Flat timing reads OpenROAD's extraction with the kit's rules, the
       capacitance times 1.12 at the slow corner and 0.88 at the fast, as
       sign-off does.
     - ``make flat-timing`` on r19's databases: func setup +0.324 ns (was
       +0.500), hold +0.110 ns (was +0.136); ``make test-flat-timing`` fails
       on a 6 ns clock
     - closed
   * - DR-45
     - medium
     - The engine's views that the top is built and signed off with were
       written on the router's nominal extraction at every corner; against
       the engine's timing on sign-off's parasitics they read up to 0.164 ns
       apart at the slow corner and 0.067 ns at the fast, at data and scan
       ports.
     - The engine's views for the top are written, one session a corner, on
       the engine's sign-off-grade parasitics (OpenROAD's extraction with the
       kit's rules, capacitance times 1.12 at the slow corner and 0.88 at the
       fast), the parasitics of the hand-off views; a routed engine without
       them stops the view step. The top of release 1.2 was built, closed and
       signed off with these views. Flat timing with the engines' netlists
       stays a project check.
     - release 1.2 (``runs/r25_release.rst``): the top's SIGNOFF PASS with
       the new views; ``make flat-timing``
     - closed
   * - DR-46
     - high
     - The layout tool's timing model of the top, written after an
       extraction in the same session, was up to 1.86 ns off the top's own
       timing under the same port budgets (``tools/README.rst``).
     - The hand-off models are written after reading the sign-off-grade
       parasitics, from the stand-alone constraints, and each is timed alone
       against its level's own timing and sign-off's.
     - ``make handoff``: every model within 0.010 ns of its level's timing;
       ``tests/test_handoff_checks.sh`` (13 bad inputs)
     - closed

Release reviews
---------------

OL-1 and RL-1 concern releases 1.0 and 1.1. HB-1 was found by the floorplan
check written for release 1.2, and was measured on release 1.1's layout
too. SP-1, LC-1 and PN-1 concern release 1.2, AR-1, AR-2, SB-1 and HB-2
release 1.3, and PN-2 release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 18 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - OL-1
     - medium
     - The engine's outline was sized for 53% after the tree and repair, not
       at the start: the synthesized netlist of the frozen RTL, cells and
       macros, is 1,052,059 um2 against a core of 1,821.60 x 1,300.32 um
       (2,368,663 um2), so the floorplan started at 44.4%; at the
       requirement's 53% the engine's die is 16.0% smaller and the top 11.7%.
     - The core is the synthesized netlist's area over 0.53: 1,667.04 x
       1,190.70 um, 53.0%, a die of 1,687.20 x 1,213.38 um, and a top of
       6,829.44 x 1,863.54 um. Both levels' locked limits hold a goal on
       ``die_area_um2`` (2,060,000 and 12,900,000 um2).
     - ``make ci-floorplan``: starting utilisation 53.0%, bar 52.5% to
       54.0%, and release 1.1's outline fails at 44.4%
       (``tests/test_check_floorplan.sh``); sign-off goals of both levels
       in release 1.2 (``runs/r25_release.rst``)
     - closed
   * - RL-1
     - low
     - The README and release notes named an annotated tag for each
       release, which a checkout of main does not hold.
     - A release is named by its commit and its release run. A tag is
       spoken of only where a checkout holds it.
     - README and ``doc/release.rst`` of release 1.2
     - closed
   * - HB-1
     - medium
     - The plan re-registers the hit bus at least every 1.5 mm, but its
       three stage registers stood in no region of the top's floorplan, and
       the placer, to which any position along a chain of registers gives
       the same wire length, put a stage register up to 3,977 um from its
       loads in release 1.1 (3,905 um on release 1.2's first outline).
     - The distributor's bus and head registers, with the gates that drive
       the first stage, and each stage stand in bands 1.1 to 1.25 mm apart,
       from the east end of ``u_eng0``'s span to the track output, at the
       height of the hit FIFOs (``doc/floorplan.rst``).
     - ``make check-floorplan-top``: every bus register within 1,500 um of
       the registers that launch and capture its bits, the longest
       1,437 um. A stage register moved 2 mm fails it, and so does one moved
       out of its band (``tests/test_check_floorplan_top.sh``).
     - closed
   * - SP-1
     - medium
     - Neither level carried spare cells, so a fault found after the base
       layers are made, such as a wrong bit in a register field or a
       missing term in the distributor's target masks, would need every
       mask of the die again.
     - Clusters of fifteen spare cells and four ties, 52 in the engine and
       54 in the top's spine, are inserted after the scan stitch and placed
       fixed, with every input tied low and the spare flops on the
       ``clk_core`` tree, held in reset and outside the chains. The kinds,
       the 315 um bound from the weakest kind's reach and the pitch are
       derived in ``doc/floorplan.rst``.
     - ``make check-spares-LEVEL`` in the project checks, with
       ``tests/test_check_spares.sh`` (seven bad inputs); ``make
       metal-eco``, a spare buffer wired in as a repeater on the routed
       engine, held by sign-off's ``[frozen]`` check to the base layers,
       pins and outline
     - closed
   * - LC-1
     - low
     - The top's locked limits called the die-area goal's 76.8% a density
       "of its free area". It is release 1.1's cells and macros over the
       whole core. Cells over the spine's free area were about 24%.
     - The locked comment names the figure as cells and macros over release
       1.1's core. No bound changed.
     - ``signoff lock`` (LOCK PASS)
     - closed
   * - PN-1
     - medium
     - The top's own 32 scan pins were placed above their chains' ends at
       the stitch, so they followed the placement. With the engines' new
       timing views of release 1.3 they moved by up to 814 um from release
       1.2's places, a change of the top's pins that the chip's wiring
       would not expect (release attempt r27).
     - The stitch started each of the top's chains under its input pin and
       placed both pins where release 1.2's abstract had them. PN-2 holds
       every pin of the top in the floorplan in the same way.
     - ``make compare-release`` against release 1.2's build: all 335 pins of
       the top and 137 of the engine with the same shapes and layers, the
       same size, core and macros (``runs/r29_release.rst``)
     - closed
   * - AR-1
     - high
     - A write that ended with ``apb_pslverr`` during a short ``rst_n``
       pulse could be carried out after the reset. The register file took
       its request synchroniser's reset value for a sample of the request
       low, so a request still high from before the pulse was acted on by
       the freshly reset core (``CTRL.ENABLE`` set, or a configuration
       register written). DR-27's test cut the write with a reset two
       ``clk_core`` periods long, which the bridge sees long before that
       window.
     - The register file counts the request as seen low only once both
       stages of its synchroniser hold samples taken after its reset.
     - top ``reset_pulse``: fails on the RTL before the fix (21 of 56
       writes with errors) and passes after it
     - closed
   * - AR-2
     - high
     - After ``presetn``, an access that started while the core was in
       reset could complete normally. The bridge judged the core-in-reset
       flag only after its four-edge settle count, which exists for the
       acknowledge synchroniser, so an access that arrived while it settled
       waited unjudged and was carried out if the core had left reset by
       then.
     - The bridge judges the core-in-reset flag, which has its own
       synchroniser and reset, at once. The settle count holds back only
       the raising of the request.
     - top ``reset_order``: fails on the RTL before the fix (9 of 36
       writes completed without ``apb_pslverr``) and passes after it;
       ``reset_wait``, a core reset while the bridge holds an access before
       its request
     - closed
   * - SB-1
     - medium
     - The top's shift constraints gave the path from ``rst_n`` to the
       engines' ``rst_n`` pins 5.0 ns, on an early figure of 2.93 ns behind
       those pins, while the engine's worst test-mode reset path takes
       4.751 ns. The two shares summed to 9.751 ns against the 8.695 ns
       bound, and the top's sign-off, which times the engines by views that
       hide those paths, would have passed any distribution up to 5.0 ns.
     - The top's share is the bound less the engine's worst path, 3.944 ns
       (``constraints/helix_finder.shift.sdc``).
     - top sign-off in shift mode, which times the budget, and flat timing
       of the top in shift mode, which times the whole path
       (``runs/r32_release.rst``)
     - closed
   * - HB-2
     - medium
     - The bands of HB-1 held the stage registers but not the track output's
       frame queue, which takes stage 3's close. In the layout of the
       mended top (run r31) the placer put ``fq_info[1]`` 1,598 um from
       stage 3, and the floorplan check failed.
     - The frame queue stands in a band of its own at the west end of
       ``u_eng3``'s span (``doc/floorplan.rst``).
     - ``make check-floorplan-top`` in ``make signoff``
       (``runs/r32_release.rst``)
     - closed
   * - PN-2
     - medium
     - Only the top's scan pins were held at released places. Every other
       pin had a span of its edge from the floorplan's pin groups, and the
       pin placer chose its place in it, so the new layout of release 1.4
       put 212 of the top's 335 pins up to 90 um from release 1.3's places
       on the same edges and layers (``trk_sof`` at y 1,388.2 um for
       1,478.4 um), and ``make compare-release`` against release 1.3 failed.
     - The floorplan places each of the top's 333 signal ports with its
       layer and shape where release 1.3's abstract has it
       (``flow/helix_finder/pin_places.tcl``, which ``make pin-places``
       writes with ``scripts/pin_places.py``), and stops on a port without
       a held place, a held place for no port, and a pin off its shape or
       its edge. The stitch starts each chain at its placed input pin and
       places no pin.
     - ``make compare-release`` against release 1.3 built again: all 335
       pins of the top with the same shapes and layers
       (``runs/r33_release.rst``); ``make test-pin-places`` in CI: the
       generator on three small abstracts and the floorplan on the
       committed table and three bad ones (``tests/test_pin_places.sh``)
     - closed

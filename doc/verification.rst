Verification
============

Both levels have a self-checking testbench written from the specification and
the interface chapter, not from the RTL. The top's bench runs a reference
model of the whole finder (``model/hf_model_pkg.sv``) beside the design and
compares ``trk_valid``, ``trk_sof`` and ``trk_data`` on every cycle. The
engine's bench uses the same model's map, bin and search functions and
compares the ordered segments and the end beat of every slice. Both run in
Verilator under the sign-off command and in the four-state simulator.

Top testbench
-------------

``tb/helix_finder_tb.sv`` with ``tb/helix_finder_tb_tests.svh`` and
``tb/hf_tb_pkg.sv``. Events are generated from seeds with the chamber's
geometry (16 layers at r_L = 15,000 + 1,000 L): arcs of circles through the
beam axis, of random diameter, azimuth and bend sign, built by the model's
``hf_track_hits``, plus noise hits. Runs that need exact d-bins program zero
or radial columns, and the band runs keep the recommended reset values.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - both lanes offered a hit every cycle, slices 560 cycles apart, tracks
       among noise; prints ``FIGURE hits_per_kcycle`` (2000) and checks that
       both lanes were accepted on every cycle of the window; gives the
       activity for power; bins filled from both lanes, every frame compared
       exactly
   * - ``tracks``
     - segments in one quadrant, tracks across each quadrant boundary seen by
       both engines through the overlap copies and chained into one track
       word of two engines, engine numbers in the track words (DR-14, DR-19)
   * - ``boundary``
     - the DR-04 hits, a track across each quadrant boundary found on both
       sides, hits just outside the map's range (DR-24)
   * - ``window``
     - 14 layers over seven bins, 13 layers, 14 layers over eight bins, every
       layer missing in turn, per-half cases, rho just past each end of the
       d-bin range (DR-01, DR-12, DR-18)
   * - ``skew``
     - lane skews of 1, 20 and 250 cycles, a silent lane, a stopped lane
       closed by the time-out and one that resumes with a later tag
       (DR-02, DR-20, DR-22, DR-28, DR-29, DR-33)
   * - ``slices``
     - busy, short, empty and back-to-back slices, the ready pattern and the
       short flag (DR-03, DR-16)
   * - ``flood``
     - a segment flood from one engine, the frame on time with the drop flag,
       a burst into quadrant 3 (``FIGURE burst_q3_cycles``), full bins
       (DR-06, DR-08, DR-26)
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after
       each, an access during core reset, a short core reset during a write,
       close-only words with zero coordinates (DR-05, DR-13, DR-27)
   * - ``reset_pulse`` (in the ``resets`` run)
     - 56 writes of ``CTRL`` with ``ENABLE`` = 1 or of a configuration
       register, each cut by an ``rst_n`` pulse of 0.2 to 7 ns early in its
       access cycle, at all eight ``clk_core`` phases that the ``pclk`` edges
       take; each ends with ``apb_pslverr`` and every register reads its
       reset value (AR-1)
   * - ``reset_order`` (in the ``resets`` run)
     - 36 writes with ``presetn`` pulsed while ``rst_n`` is low, their setup
       sampled from two edges before to four after the rise of ``rst_n``,
       judged by the rule of the interface's Registers and read back (AR-2)
   * - ``reset_wait`` (in the ``resets`` run)
     - 36 writes cut by an ``rst_n`` pulse of 0.2 to 20 ns while the bridge
       holds them before raising its request: in the first access cycle, and
       while it settles after ``presetn`` with the core up; each ends with
       ``apb_pslverr`` and has no effect
   * - ``apb``
     - the register map, every ``apb_pslverr`` case, the refused
       configuration write, disable in mid-slice, counters and CLEAR
       (DR-11, DR-21)
   * - ``late``
     - late frames at a short ``OUT_LAT``, chain overflow, four frames
       pending at the longest latency (DR-16, DR-32)
   * - ``random`` (seeds 1 and 2)
     - random mixes of the above
   * - ``segment_queue`` (in the ``tracks`` run)
     - every engine queues segments behind the collector without a drop, so
       the frames are compared exactly
   * - ``timeout_resume`` (in the ``skew`` run)
     - hits of a slice closed by a time-out, after one and after two silent
       slices, tags across the wrap and 1024 apart, the older held tag opening
       the next slice; ``CNT_STALE``, close edges and lane-missing flags from
       the ports, and lane 1 accepted within a bound once it resumes (DR-35)
   * - ``early_close`` (in the ``slices`` run)
     - a slice ended 10 and 100 cycles after a busy slice's close: close held
       to exactly 560 cycles, header exactly ``OUT_LAT`` later, no overlap,
       no late flag, short flag set, checked at the ports (DR-36)
   * - ``half_limit`` (in the ``window`` run)
     - in every engine, 16 groups of 14 layers over seven bins, each missing
       one layer in each half at ``MISS_MAX`` = 2 and ``MISS_HALF`` = 1, each
       passing in exactly one pair, with radial columns; the segment, drop and
       chain-overflow counters read over APB and the frame compared exactly
   * - ``silent_lane0`` (in the ``skew`` run)
     - lane 1 ends a slice that lane 0 never joined and the time-out closes
       it, the only case in which lane 1's close entry reaches the engines a
       cycle before lane 0's; range-drop counter, close edge, lane-missing
       flag and track count at the ports
   * - ``bin_order`` (in the ``flood`` run)
     - seven hits for one bin from both lanes in three layouts, where the four
       stored decide a 14-layer segment (DR-37)
   * - ``room`` (in the ``flood`` run)
     - both lanes flood each engine in turn from an idle block, 190 hits a
       lane, four of them with an overlap copy in a neighbouring engine;
       from the first hit to the first marker, ``hitN_ready`` is judged at
       every edge against free counts F(e, l) that the bench derives from the
       accepted hits by the rule of Room in the engine FIFOs
       (:doc:`interface`), and the test fails unless both lanes of the
       flooded engine fall below four free entries
   * - ``band``
     - acceptance at reset values: one track a slice, 40 complete tracks with
       D from 210,000 to 320,000 and 12 with one or two layers missing across
       the stated band of 200,000 to 270,000, anywhere on the circle and of
       either bend sign; each slice must give exactly one track word with the
       track's bend sign, an angle within 32 quarter-bins of its normal and no
       drop, overflow, late or lane-missing flag; prints
       ``FIGURE band_found_pct`` and fails below 100 (DR-40, DR-41)
   * - ``line_search`` (in the ``boundary`` run)
     - tracks at mid-quadrant and 22.5 degrees in every engine (DR-40), at the
       axis, 22.5, 45 and 67.5 degrees (LS-1), both bend signs at 200,000,
       235,000 and 270,000 (LS-2), six tracks with segments in several windows
       and both columns of their bend sign, one track word each whose segment
       count is the number of segments (LS-3), a track ending in slot 3 of a
       bin and another starting in slot 0 of the next (LS-5), and a track
       across each quadrant boundary with both engines in its mask

Engine testbench
----------------

``tb/quad_engine_tb.sv`` drives ``hin_*`` with random gaps and bursts,
``seg_ready`` with random back-pressure and ``cfg_*`` writes. Its runs are
``map``, ``store``, ``search``, ``window``, ``segfifo``, ``admission``,
``cfg``, ``reset``, ``workload``, ``band`` and three ``random`` seeds. The
``band`` run puts 120 tracks of the band at random places in the quadrant and
requires a segment in a column of each track's bend sign
(``FIGURE engine_band_found_pct``). They check the
exact segment list and end beat of every slice, the drop pulses, the
admission rule to the edge (DR-23), the window and threshold cases, the
segment FIFO under a flood (DR-06), configuration (DR-30) and a reset in
mid-traffic.

Results
-------

Figures are from the sign-off command's runs named in each row.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage (lines, branches)
     - Mutants (all, control)
     - Run
   * - engine
     - 12 of 12 runs pass (15 items)
     - 98.9%, 97.4%
     - 29 of 30, 19 of 20
     - ``make signoff`` of the release run r33 (RTL of commit 4dfb982),
       the same as in r17 to r32
   * - top
     - 12 of 12 runs pass (16 items)
     - 99.2%, 97.8%
     - 27 of 30, 17 of 20
     - ``make signoff`` of the release run r33, the same as in r31 and
       r32; the
       mended bridge and register file and the three reset tests changed
       the draw (26 of 30 in r21 to r29)

Every run of release 1.3's benches also passed from 29 random starts, all
ones and zeros with assertions on (31 of 31 each, RTL in Verilator); this
was not repeated with the reset tests of release 1.4. The sign-off command's
gate-level runs from three random starts and all ones pass on both netlists
of both levels in r33.

Seven tests share a run with an older one, since the sign-off command takes
at most 12 runs a bench. Each new check was seen to fail on a bad input: the
RTL from before the rule changes fails ``timeout_resume`` and ``bin_order``, a
copy with ``SLICE_MIN`` - 1 fails ``early_close``, a model that keeps the old
overfill freedom fails the exactness check of ``workload`` and ``random``, and
a copy of ``hf_distributor`` whose room test for engine 2, lane 1 sees bit 3
of the free count stuck at 1 fails ``room`` with 107 errors (the ``flood``
run, built with the sign-off command's simulator options).
Frames are compared exactly except where an engine drops segments in a flood of
more than 15 in one slice, since which segments the full FIFO drops depends on
the collector's phase (DR-26).

Curling tracks
--------------

``make curl-check`` (``tb/quad_engine_curl_tb.sv``) runs the engine's RTL and
the reference model on tracks of the chamber of Track acceptance, one track a
slice, at four places across the quadrant and both bend signs for each
diameter, with the recommended columns. A track counts as found with a
segment of at least 14 layers in a column of its bend sign. It fails today,
and the failure is listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Diameter D
     - Layers crossed
     - Span of layers 0 to 13
     - RTL and model
   * - 24,000 (curling)
     - 10
     - (fewer than 14 layers)
     - 0 of 8 found
   * - 28,000, 29,000 and 30,000 (curling)
     - 14, 15 and 16
     - 57.6, 43.8 and 39.0 degrees
     - 0 of 8 found each
   * - 210,000, 265,000 and 320,000 (band)
     - 16
     - 3.6, 2.8 and 2.3 degrees
     - 8 of 8 found each
   * - 400,000 and 800,000 (above the band)
     - 16
     - 1.9 and 0.9 degrees
     - 0 of 8 found, hits dropped in full bins

The check prints ``curl check: PASS`` only when every curling and band track
is found, and reports itself broken when no band track is found (seen with
``D_OFF`` set to 1531).

Surviving mutants
-----------------

The survivors are those of the release run r33, the same as in r32:
mutants 6 and 99 of the
engine's draw, and 1, 15, 19, 94, 97 and 100 of the top's. Each was
examined, and none was removed by changing the design or the draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Finding
   * - engine
     - bit 25 of the write slot ``(write_ptr + PUSHES) % STORE`` in
       ``qe_seg_fifo`` (mutant 6)
     - The result is below ``STORE`` for every pointer, so the bit is 0 in
       the design too.
   * - engine
     - read enable of the macro of buffer 1, odd bins, held at 1 in
       ``qe_store`` (mutant 99)
     - The store is double-buffered: that macro is written while the search
       reads buffer 0, when the read mux takes the odd field from the other
       macro, or in a slice's close beat, when no search runs, so a read in
       its write cycles is never taken.
   * - top
     - hit index in ``hf_lane`` (mutant 1)
     - The hit id is written into bits 63:52 of the store entry, and the
       search reads back only U, V and the layer, so no port shows it. The
       white-box store check catches it (``make test-whitebox``), outside the
       sign-off command.
   * - top
     - first row of the azimuth bin's divider (``qe_div_step`` in ``u_map``,
       mutant 19)
     - Row 0's difference is used only when the first quotient bit is 1, so
       p >= 2048 and k = 56 whatever the lower bits are, since every
       threshold is at most 2048. The bin never changes; a C program checked
       all 1,610,694,656 pairs (a, s) of the divider's range.
   * - top
     - upper bytes of 32-bit counters (mutants 15, 94 and 100)
     - They change only after 2^21 or more events, beyond the bench's time.
       The white-box carry check, which presets the counters, catches all
       three (``make test-whitebox``), outside the sign-off command.
   * - top
     - intake hold path of an engine (``qe_intake``, mutant 97)
     - It needs two closes less than 524 cycles apart at an engine. Closes
       are 560 apart at the top and the FIFO delay differs by about 34 cycles
       at most, so the ports cannot reach it.

White-box checks
----------------

Two checks look inside the design, so they run outside the sign-off command,
whose bench may not reach into the design and whose mutants are built as one
flattened netlist without internal names. They run in the project's simulator
with the thread count pinned at 4. ``make whitebox`` runs them on the RTL and
must pass. ``make test-whitebox`` applies surviving mutants of the sign-off
command's draw to copies of the RTL under ``build/whitebox/mutants``
(``tests/whitebox/make_mutants.sh``, each through a renamed copy of its module
for the one instance) and passes only when a run of the matching check ends
with that check's own failure message. A run that ends with an error from
the simulator, or without the summary line of each of its checks, counts as
neither passed nor caught. Neither check is part of the sign-off, and they do
not change its mutant score.

The store check (``tests/whitebox/hf_store_check.sv``) is bound into every
``quad_engine``. At every clock edge it takes the writes at the four
``hf_sram_256x64`` wrappers of ``qe_store`` and the engine's ``stat_bin_full``
pulse, and compares them in order with the reference model's store: the macro
(buffer toggle and bin parity), the address (bin[6:1] and slot) and all 64
bits of the entry, and every bin-full drop in its place among the writes. In
the engine's bench the expected store is filled from the words that the
engine's port accepts. At the top it is the store that the model fills for
each engine at every close, so that the hit id, the lane number in bit 11 and
the lane's index in bits 10:0, is checked from the top's lanes to the macros.
The model's ``hf_store`` records each write for this, and the stores of each
close are kept only while the check sets ``hf_store_trace``, which the
sign-off benches never do.

The carry check (``tests/whitebox/hf_whitebox_tb.sv``) runs three scenarios
from the ports, each after a core reset. Before each scenario every
``hf_counter`` of the register file is forced, for a fraction of a cycle, to
2^k - 2 in its low k bits, with the bytes above at 0x00 and, for k below 32,
once more at 0xFE, so that the carry both sets and clears bits of the next
byte. After the scenario every counter is read over APB and compared with the
preset plus the model's count of its events, saturated at 0xFFFF_FFFF as the
register table requires. ``CNT_SEG_DROP`` is compared as the model's emitted
segments less ``CNT_SEG``, which the flood scenario does not preset for that
reason. A run fails unless every counter passes its boundary by at least three
events in a compared read for each preset. Every counter must also read 0
after each core reset and after ``CTRL.CLEAR`` from the preset values.

.. list-table:: Carry scenarios
   :header-rows: 1

   * - Scenario
     - Events
   * - events
     - full bins and hits near the axis in every engine, two slices of 48
       distinct segments with 32 lost for want of a chain (zero columns and a
       chaining tolerance of 0), short slices, a lane silent through four
       time-out closes that then resumes with stale words
   * - flood
     - two slices of more than 64 segments from engine 2 (the ``flood``
       test's columns)
   * - late
     - four slices at ``OUT_LAT`` = 100, every frame late

Every counter passes each of the four boundaries in a short run, so none is
left out. The events scenario gives the counts of ``CNT_SEG``,
``CNT_CHAIN_OVF`` and ``CNT_TRACKS`` from exactly predicted frames, since no
engine emits more than 15 segments a slice there.

.. list-table:: Runs of ``make whitebox``
   :header-rows: 1

   * - Run
     - Bench and stimulus
     - Check
     - Time
   * - ``engine-workload``, ``engine-store``, ``engine-random1``,
       ``engine-random2``
     - ``tb/quad_engine_tb.sv``, runs ``workload``, ``store`` and ``random``
       seeds 1 and 2
     - store, from the engine's port
     - 0 to 1 s each
   * - ``top-workload``, ``top-tracks``, ``top-random1``, ``top-random2``
     - ``tb/helix_finder_tb.sv``, runs ``workload``, ``tracks,segment_queue``
       and ``random`` seeds 1 and 2
     - store, from the model, four engines
     - 1 to 3 s each
   * - ``top-index-wrap``
     - ``tests/whitebox/hf_whitebox_tb.sv``, two slices of more than 2048
       words a lane, most of them near the axis and dropped by the map, so
       that the stored ids wrap
     - store, from the model, four engines
     - 1 s
   * - ``carry-8``, ``carry-16``, ``carry-24``, ``carry-32``
     - ``tests/whitebox/hf_whitebox_tb.sv``, the three scenarios for each
       preset
     - carry at 2^8, 2^16, 2^24 and 2^32, with the store check running too
     - 3 s each

.. list-table:: Listed survivors, ``make test-whitebox``
   :header-rows: 1

   * - Mutant
     - Check
     - Runs that fail
   * - ``hf_lane`` index register bit 5 read inverted, ``u_lane1`` alone
     - store
     - all five top-level store runs, while the top's bench passes in the
       four runs that use it
   * - ``hf_counter`` upper byte steps by 0, ``u_cnt_chain_ovf`` alone
     - carry
     - ``carry-8``, ``carry-16`` and ``carry-24``
   * - ``hf_counter`` ``byte_full[3]`` stuck at 0, ``u_cnt_tracks`` alone
     - carry
     - ``carry-32`` (the counter wraps to 0x0000_001E in place of
       saturating)
   * - ``hf_counter`` ``byte_next[2]`` bit 5 stuck at 0, ``u_cnt_bin_full``
       alone
     - carry
     - ``carry-16``, from the 0xFE preset (0xFEDF_0006 read, 0xFEFF_0006
       wanted)

A copy of the model whose hit id adds the index without taking it modulo 2048
fails ``top-index-wrap`` and passes ``top-workload``, so the former is the run
that stores hits of index 2048 and above (seen once, by hand).

Times are those of ``make whitebox`` (25 s in all) and ``make
test-whitebox`` (44 s in all, 17 runs) at commit ee41604.
The carry check does not apply an event and ``CTRL.CLEAR`` in the same cycle,
and the store check compares writes only, not the search's reads.

What is not checked
-------------------

* Hit ids and the low five bits of U and V never reach a port. The
  white-box store check compares them in every store write, outside the
  sign-off command.
* Frames in which an engine dropped segments in a flood are compared in
  their header, timing and counts, not in their track words, since which
  segments the full FIFO drops is left free.
* The cycle at which a lane takes its second held word changes no port
  value, so no test sees it.
* ``hitN_ready`` is judged against the room in the engine FIFOs only inside
  the ``room`` test, from an idle block to the first marker, because closes,
  held words, stale words and disables take entries that the bench does not
  count.
* ``bin_order`` tells the bus order from the old alternating merge in one of
  its three layouts only, because the credit loop keeps each lane FIFO's
  backlog to a few entries.
* Curling tracks are not found, and ``make curl-check`` fails (see Curling
  tracks).
* ``OUT_LAT`` between 300 and 1000 cycles, where lateness depends on the load,
  is compared only in tag and flags.
* APB accesses in the window around the end of a core reset where either
  outcome is allowed.
* Scan shift is not run by the benches. ``make signoff`` flushes a pattern
  through every chain of each level's final netlist instead.
* No bench runs the spare cells, whose outputs drive nothing. The metal-only
  rehearsal wires a spare buffer into a net without changing the function,
  and is held to the synthesized netlist by sign-off's equivalence check.
* The segment FIFO's two writes a cycle for five or six columns were run only
  on copies of the RTL with ``N_COL`` changed, in the four-state simulator.

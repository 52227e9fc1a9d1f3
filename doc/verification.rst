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
geometry: arcs of circles through the origin, which map to lines, at the
column angles that the bench programs (90 k / (``N_COL`` - 1) degrees), plus
noise hits.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - both lanes offered a hit every cycle, slices 560 cycles apart, tracks
       among noise; prints ``FIGURE hits_per_kcycle`` (2000) and checks that
       both lanes were accepted on every cycle of the window; gives the
       activity for power
   * - ``tracks``
     - segments in one quadrant, curling tracks whose half-turns fall in two
       quadrants and chain, engine numbers in the track words (DR-14, DR-19)
   * - ``boundary``
     - the DR-04 hits, a track across each quadrant boundary found on both
       sides, hits just outside the map's range (DR-24)
   * - ``window``
     - 14 layers over five bins, 13 layers, 14 layers over six bins, every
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
   * - ``apb``
     - the register map, every ``apb_pslverr`` case, the refused
       configuration write, disable in mid-slice, counters and CLEAR
       (DR-11, DR-21)
   * - ``late``
     - late frames at a short ``OUT_LAT``, chain overflow, four frames
       pending at the longest latency (DR-16, DR-32)
   * - ``random`` (seeds 1 and 2)
     - random mixes of the above

Engine testbench
----------------

``tb/quad_engine_tb.sv`` drives ``hin_*`` with random gaps and bursts,
``seg_ready`` with random back-pressure and ``cfg_*`` writes. Its runs are
``map``, ``store``, ``search``, ``window``, ``segfifo``, ``admission``,
``cfg``, ``reset``, ``workload`` and three ``random`` seeds. They check the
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
     - 12 of 12 runs pass
     - 98.9%, 97.3%
     - 29 of 30, 19 of 20
     - ``--only coverage,mutants`` at commit 12ce4b0, and the engine's full
       sign-off run
   * - top
     - 12 of 12 runs pass, 30 s in all
     - 98.6%, 97.1%
     - 25 of 30, 15 of 20
     - ``--only bench,mutants`` at commit a3287c5

The top misses the bar of 26 mutants over all modules by one. It stands in
``signoff/pending``.

Surviving mutants
-----------------

Each survivor was examined. None was removed by changing the design or the
draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Finding
   * - top
     - hit index in ``hf_lane`` (two mutants)
     - The hit id goes into the hit store only, and no port shows it.
   * - top
     - upper bytes of three 32-bit counters
     - They change only after 2^16 or more events, beyond the bench's time.
   * - top
     - intake hold path of an engine
     - The hold after a burst that fills both FIFOs was not reached from the
       top's ports.
   * - top
     - bridge capture while busy (``hf_apb_bridge``)
     - It changes an output only if address or data change while ``psel`` is
       high outside the setup phase, which APB3 forbids.
   * - top
     - ``release_now`` in the drop of held words (``hf_lane``)
     - No input changes an output: at a forced close, ready has already
       fallen, so a lane that has not ended the slice holds no word.
   * - top
     - room check of one engine FIFO (``hf_distributor``)
     - It only lets ready rise a cycle earlier in a burst, which depends on
       credits that the ports do not pin.
   * - top
     - entry 1 of engine 0's segment FIFO
     - Reachable only in a segment flood behind a long list, where the frame
       is not predictable exactly. Not caught.
   * - engine
     - bit 25 of the segment FIFO's pointer arithmetic
     - The sum never reaches that bit.
   * - engine
     - read enable of one hit-store macro stuck high
     - It changes the macro's output only in cycles whose read data no
       capture flop takes.

What is not checked
-------------------

* Hit ids and the low five bits of U and V never reach a port.
* Frames whose content the interface leaves free (a bin filled from both
  lanes beyond four hits, segments dropped in a flood) are compared in their
  header, timing and counts, not in their track words.
* ``OUT_LAT`` between 300 and 1000 cycles, where lateness depends on the load,
  is compared only in tag and flags.
* APB accesses in the window around the end of a core reset where either
  outcome is allowed.
* Scan shift is not run by the benches. ``make signoff`` flushes a pattern
  through every chain of each level's final netlist instead.
* The segment FIFO's two writes a cycle for five or six columns were run only
  on copies of the RTL with ``N_COL`` changed, in the four-state simulator.

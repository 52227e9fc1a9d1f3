Run r19: make signoff from a clean checkout
===========================================

Commit 4cbc3f8 (RTL of commit bd10d40, the flow of commit 9038553), cloned
afresh into an empty work tree with an empty build folder, built with
``/usr/bin/time make THREADS=8 signoff``: 31 min 56 s of wall clock, exit 2
(the listed curling-track check). The layout tool's own cache of results
served the unchanged stages, so the layouts were rebuilt in minutes rather
than the hours of r16 to r18; both final layouts came out identical to those
of r17 and r18 (the top's DEF has the same MD5 as r18's,
dc0b23daec86d657b8f32ff5df1a2d04). The lock check had nothing to compare
in that work tree, so it was not applicable there; it passes in the
repository and in r20.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quad_engine``
     - ``helix_finder``
   * - verdict
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, rebuilt,
       levels, goals, faults
     - SIGNOFF OPEN: 29 passed; open: mutants (listed); not applicable:
       lock, frozen, rebuilt, faults
   * - setup, func, slow
     - +0.325 ns
     - +0.272 ns
   * - hold, func, fast
     - +0.110 ns
     - +0.154 ns
   * - setup, shift, slow
     - +4.576 ns
     - +0.654 ns
   * - IR drop
     - 0.071%
     - 0.920%
   * - port skew
     - 0.080 ns
     - 0.266 ns
   * - power
     - 33.7 mW
     - 171.5 mW
   * - cells after synthesis / placed
     - 43,878 / 51,729
     - 30,953 / 50,137
   * - mutants, all / control
     - 96.7% / 95.0%
     - 83.3% / 85.0%
   * - record check
     - 17 of 17 items pass
     - 19 of 19 items pass

Project checks
--------------

Curling tracks: FAIL as listed, 0 of 32 curling tracks found, 24 of 24 in the
band. Layout checks 7 passed, 0 failed. Scan flush: 10 chains (longest 645)
and 56 chains (longest 667), 0 mismatches. Chains: 10 and 56 chains, 0
faults. Four-state reset run: 0 unknown readings at both levels. Flat timing
(the router's nominal parasitics, as the Makefile of 4cbc3f8 read them): func
setup +0.500 ns, hold +0.136 ns, across the engine edge +1.682 and +0.244 ns;
shift setup +1.602 ns. Withdrawn macro: 0 uses in 6 files.

On r19's final databases, with later scripts
--------------------------------------------

These were run on the final databases of r19 with the scripts of the commits
named, while the hand-off was written.

* Parasitics. OpenROAD's extractor with the kit's pattern rules
  (``flow/common/extract_rc.tcl``) writes, net for net, what sign-off's
  parasitics hold, sign-off giving the capacitance unit as 1.12 pF at the
  slow corner and 0.88 pF at the fast. The router's extraction with the same
  rules reads a median net capacitance 8.2% higher (10th to 90th percentile:
  1.2% to 24.3% higher). At the hit ports the slow corner's setup slack reads
  0.008 to 0.091 ns above sign-off's on the router's parasitics, and within
  0.002 ns of it on OpenROAD's with the capacitance times 1.12.
* The kit's other rule set, with nominal, maximum and minimum rules, on the
  engine's layout: total capacitance 837.6, 933.5 and 739.1 pF (+11.5% and
  -11.8%), total resistance +2.1% and -2.1%. The pattern rules give 340.6 pF
  on the same layout.
* Flat timing on sign-off's parasitics at each corner (commit 4731ca4): func
  setup +0.324 ns at slow and hold +0.110 ns at fast, both inside an engine
  (the engine's own sign-off gives +0.325 and +0.110); across the engine edge
  setup +1.559 and hold +0.225 ns; shift setup +1.166 ns. With the clock at
  6 ns the check fails, setup -2.371 ns (commit 696959d).
* ``make handoff`` (commit 96681cc's scripts, in a build folder that linked
  r19's final databases): every view of both levels written and read back;
  the stand-alone SDCs agree with the project's at the inputs within
  0.002 ns; each timing model within 0.010 ns of its level's own timing at
  every data port and corner, and no more than 0.003 ns above sign-off's;
  13 of 13 checks on bad inputs fail as they must. About one minute a level.
* The engine's views that the top was built with (written after an
  extraction in the same session, on the router's parasitics) against the
  engine's timing on the hand-off parasitics: within 0.164 ns at the slow
  corner (``scan_out[8]``), 0.062 typical and 0.067 fast, at data and scan
  ports. The layout tool's timing model of the top written after an
  extraction in the same session was up to 1.86 ns off the top's own timing;
  written after ``read_spef``, within 0.010 ns (``tools/README.rst``).

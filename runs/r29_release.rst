Run r29: release 1.3
====================

Commit 43cfea0, cloned afresh into a work tree where the lock check
applies, with an empty build folder, on this machine (15 cores, 47 GB). The
commands and their wall clock, as the run's script logged them:

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Wall clock
     - Exit
   * - ``make THREADS=8 signoff``
     - 13:26:13
     - 4,969 s (82 min 49 s)
     - 2
   * - ``make THREADS=8 handoff RUN=r29``
     - 14:49:02
     - 211 s
     - 0
   * - ``make THREADS=8 metal-eco``
     - 14:52:33
     - 1,546 s
     - 0
   * - ``signoff run signoff/quad_engine.toml --release --out build/release/quad_engine``
     - 15:18:19
     - 1,295 s
     - 0
   * - ``signoff run signoff/helix_finder.toml --release --out build/release/helix_finder``
     - 15:39:54
     - 2,142 s
     - 0

``make compare-release RELEASE_BUILD=...`` ran by hand from the same work
tree once the rebuilt release 1.2 had its abstracts, during the metal-only
rehearsal, which it does not touch (it reads two LEF and two DEF files of
each build): it ended at 14:57:13 after 28 s, exit 0.
``make signoff`` exits 2 because the curling-track check fails, as listed.

Three other jobs ran beside it, and its times are longer for them (release
1.2's ``make signoff`` took 2,573 s in r25, beside two of them): the kit's extra DRC rules
on a copy of this run's top GDS (``runs/extra_drc.txt``); CI (``.ci/run``)
on the same commit, in a work tree, home folder and build folder of its own,
which passed 10 of 10 in 2,523 s; and release 1.2 (commit a64576a) built
again into a folder of its own with ``make -k handoff`` for ``make
compare-release``, whose engine and top GDS came out byte for byte those of
r25 (MD5 5bcca73cf3493aa9372aa7b1e8505fca and
146595437bffbdbeb31a94e8920fd861). That build has no sign-off run, so its
hand-off stopped at the timing comparison after writing both abstracts.

Earlier attempts
----------------

r27, on commit 144489e, gave SIGNOFF PASS on both levels in ``make
signoff`` (2,591 s) and passed ``make handoff`` (91 s), but ``make
compare-release`` failed on the top: the top's own 32 scan pins stood up to
814 um from release 1.2's places, since the stitch placed them above their
chains' ends and the engines' new timing views had moved the top's
placement (PN-1). Commit ecfdac4 holds them at release 1.2's places. r27 was
stopped during its metal-only rehearsal. The first line of the comparison:

.. code-block:: text

   abstract helix_finder: FAIL pin scan_in[40] differs: [('Metal4', (861.74, 1862.82, 861.94, 1863.54))] against [('Metal4', (878.54, 1862.82, 878.74, 1863.54))]

r28, on commit 43cfea0 as this run, had given the engine SIGNOFF PASS in
``make signoff``, with both GDS files byte for byte those of r26, when its
machine was shut down during the top's sign-off. Its build folder was lost
with the machine, and r29 started again from a new clone.

make signoff
------------

Both levels were rebuilt through every stage. Both GDS files are byte for
byte those of the working build r26 (MD5 c034dfe075e52a3f6981b7f807d15ae9
for the engine and 0e1dfaca25fe164567bfb63cab773c84 for the top), on which
the figures were recorded with ``--record``.

* ``quad_engine``: SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt,
  levels, faults. The lock check and the goal on ``die_area_um2``
  (2,047,215 um2, at most 2,060,000) passed.
* ``helix_finder``: SIGNOFF PASS, 31 passed; not applicable: frozen,
  rebuilt, faults. Both goals passed: ``die_area_um2`` 12,726,935 um2 (at
  most 12,900,000) and 2000 hits per 1,000 cycles.
* The record check passed on both levels against ``runs/signoff.csv``.
* The project's checks: every one passes but the curling-track check, which
  fails as listed and gives the exit code 2 (``runs/project_checks.txt``).
  The engine's starting utilisation is 53.0% and its placed utilisation
  60.9%; the top's longest hit-bus connection from register to register is
  1,457 um. The spare-cell check passes on both levels (farthest cell from a
  spare of its kind 208.1 um in the engine and 307.3 um in the top, bound
  315 um), and its test on the placed engine passes 7 of 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quad_engine``
     - ``helix_finder``
   * - setup, slow corner
     - +0.518 ns
     - +0.209 ns (``hit1_data[15]``)
   * - hold, fast corner
     - +0.121 ns
     - +0.152 ns
   * - scan shift setup, slow corner
     - +3.944 ns
     - +1.175 ns
   * - static IR drop
     - 0.07%
     - 0.87%
   * - power on the bench workload
     - 34.8 mW
     - 176.1 mW
   * - spares and ties, clusters
     - 780 and 208, 52
     - 810 and 216, 54
   * - flat timing, func setup / hold
     -
     - +0.366 / +0.130 ns, engine edges +1.425 / +0.190 ns
   * - flat timing, shift setup
     -
     - +0.908 ns (``rst_n`` to column 3 of engine 0's line search)

make compare-release
--------------------

``make compare-release``, with ``RELEASE_BUILD`` naming the rebuilt
release 1.2 (28 s, exit 0), holds each level's hand-off abstract and final floorplan to
release 1.2's:

.. code-block:: text

   abstract quad_engine: same size 1687.2 x 1213.38 um, 137 pins with 179 shapes on the same layers, die (( 0 0 ) ( 1687200 1213380 )), 315 rows over the same core, 4 macros in the same places
   abstract helix_finder: same size 6829.44 x 1863.54 um, 335 pins with 381 shapes on the same layers, die (( 0 0 ) ( 6829440 1863540 )), 1133 rows over the same core, 6 macros in the same places

make metal-eco
--------------

``make THREADS=8 metal-eco`` took 1,546 s, of which its sign-off took
1,492 s. On a copy of the engine's routed database the stage wired
``spare_x0927y0601_buf_4_0`` into ``u_search.g_col[0].u_column._01944_`` as
a repeater for one of its three loads, and routed three nets again (that
net, the repeater's new net and the tie net that the spare's input left), in
5 s from the routed database to the rerouted one. ``signoff run
signoff/quad_engine_metal_eco.toml`` gave SIGNOFF PASS with 31 checks:
frozen found 0 changes to the base layers, the pins and the outline; equiv
proved all 35 outputs and 6,442 registers equal to the synthesised netlist;
routing found 0 opens, shorts and rule violations, the kit's DRC deck (590
rules) passed, and slack and the record check passed. The rehearsal's GDS stays in
``build/quad_engine/13_metal_eco.gds`` and is no part of the hand-off.

.. code-block:: text

   metal eco: spare_x0927y0601_buf_4_0 repeats u_search.g_col\[0\].u_column._01944_ from u_search.g_col\[0\].u_column._06781_/Y to 1 of its 3 loads: {u_search.g_col\[0\].u_column._08352_/A1}
   metal eco: nets routed again: {u_search.g_col\[0\].u_column._01944_} eco_repeater_net spare_x0927y0601_tie1
   metal eco: 5 s from the routed database to the rerouted one
   SIGNOFF PASS quad_engine_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

make handoff
------------

Every view of both levels was written and read back, and 13 of 13 checks
on bad inputs failed as they must. Each timing model is within 0.003 ns
(engine) and 0.007 ns (top) of its level's own timing at every data port and
corner. The stand-alone constraints read outputs at most 0.097 ns (engine)
and 0.216 ns (top) below the project's at the slow corner, the common-path
credit (0.056 and 0.198 ns in release 1.2). ``doc/handoff_tables.rst`` and
``doc/spare_tables.rst`` are generated from this run.

signoff run --release
---------------------

Both levels give SIGNOFF PASS under the release bars, where nothing may be
open: the engine with 30 checks in 1,295 s, the top with 31 in 2,142 s. The
mutant scores are those of ``make signoff``: engine 29 of 30 (control 19 of
20), top 26 of 30 (control 17 of 20).

.. code-block:: text

   SIGNOFF PASS quad_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS helix_finder: 31 passed; not applicable: frozen, rebuilt, faults

What was not run
----------------

The release runs leave the kit's extra DRC rules out, as ``make signoff``
does. In a run of their own on a copy of the engine's GDS (the same file)
they passed in 4,807 s. On the top's GDS they are open: a first run beside
this one passed nothing, since sign-off stopped its two longest parts at
its limit of 180 minutes, while the other four parts logged 0 errors; a
second run with a limit of 300 minutes started at 17:17:10
(``runs/extra_drc.txt``). No gate-level simulation with timing was run, and no
functional change has been made with the spares.

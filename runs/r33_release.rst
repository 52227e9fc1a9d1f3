Run r33: release 1.5
====================

Commit 36dd83b, cloned afresh into a work tree where the lock check
applies, with an empty build folder, on this machine (15 cores, 47 GB). The
commands and their wall clock, as the run's script logged them:

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Wall clock
     - Exit
   * - ``make THREADS=8 signoff``
     - 16:39:11
     - 1,894 s (31 min 34 s)
     - 2
   * - ``make THREADS=8 handoff RUN=r33``
     - 17:10
     - 69 s
     - 0
   * - ``make compare-release RELEASE_BUILD=...`` (the rebuild r29b of release 1.3)
     - 17:12
     - 11 s
     - 0
   * - ``signoff run signoff/quad_engine.toml --release --out ...``
     - 17:12
     - about 516 s (17:12:05 to 17:20:41, the time of its report)
     - SIGNOFF PASS (exit not logged)
   * - ``signoff run signoff/helix_finder.toml --release --out ...``
     - 17:16:37
     - 887 s
     - 0

``make signoff`` exits 2 because the curling-track check fails, as listed.
The run's script was to start the top's ``--release`` run after the
engine's; it was stopped at 17:16 while the engine's ran on, and the top's
was started by hand beside it. The engine's run ended with SIGNOFF PASS, 30 checks, in its log and
report; since its script had been stopped, its exit status was not logged.

CI (``.ci/run``) ran beside ``make signoff`` on the same commit, in a work
tree, home folder and build folder of its own: 11 passed, 0 failed, in
1,325 s; the new step ``pins`` (``make test-pin-places``) passed 7 of 7.

The release 1.3 build r29b
--------------------------

``make compare-release`` and ``make pin-places`` read a build of release 1.3
(commit 43cfea0) made again in a work tree and build folder of their own
with ``make THREADS=8 signoff`` and then ``make THREADS=8 handoff
RUN=r29b``. Its engine and top GDS came out byte for byte those of r29 (MD5
c034dfe075e52a3f6981b7f807d15ae9 and 0e1dfaca25fe164567bfb63cab773c84). Its
sign-off failed at both levels on the lock check alone (and at the top on
the level check, which reads the engine's verdict): the lock now holds the
top bench of release 1.4, with its reset tests, which release 1.3's tree
does not have. Every other check of both levels passed, and its hand-off
exited 0. The build serves only as release 1.3's abstract and floorplan.

How the layout came about
-------------------------

Release 1.4 (r32) moved 212 of the top's 335 pins from release 1.3's places
along their edges, since only the scan pins were held (PN-2). Commit
f06e0b9 places every signal port of the top in the floorplan from
``flow/helix_finder/pin_places.tcl``. ``make pin-places`` wrote that table
from r29b's hand-off abstract (``build/handoff/helix_finder/helix_finder.lef``);
a table written before from an abstract of r29b's final database, written
in a session of its own, was the same file. The floorplan log of the
layout:

.. code-block:: text

   floorplan: 333 ports at their held places

The RTL (4dfb982) and constraints are release 1.4's, and a change of the
pins moves the placement, so the top was laid out again from the
floorplan by ``make`` from the committed scripts, not by an engineering
change on release 1.4's routed database: a pin moved on a routed database
would leave the cells and wires behind it placed for the old pin. The
engine's flow also ran again from its floorplan, since its settings and the
scan stitch changed in text (the stitch no longer places pins), and came
out byte for byte release 1.3's engine.

The working build r33w of f06e0b9 gave the engine SIGNOFF PASS and the top
SIGNOFF PASS but for the record check, whose recorded setup slack was r32's
(+0.071 ns, against +0.413 ns now, outside the 2% tolerance). Every project
check passed on it but the listed curling-track check. A second sign-off of
the top with ``--record`` gave SIGNOFF PASS and wrote the figures (commit
36dd83b). Before the sign-off, the flow's own comparison of r33w's abstract
and floorplan with r29b's passed on the top. r33's GDS files are byte for
byte r33w's (MD5 c034dfe075e52a3f6981b7f807d15ae9 for the engine and
1936c4385be7286eee651d9d57c88090 for the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (release 1.4)
     - r33w, then r33
   * - setup, slow corner
     - +0.071 ns
     - +0.413 ns
   * - hold, fast corner
     - +0.144 ns
     - +0.154 ns
   * - scan shift setup
     - +0.955 ns
     - +0.849 ns
   * - port registers from their mean clock
     - 0.228 ns
     - 0.212 ns
   * - longest hit-bus connection
     - 1,412 um
     - 1,390 um
   * - placed cells
     - 50,841
     - 50,897
   * - global route
     - 19 gcells over by 1
     - 14 gcells over by 1
   * - power
     - 175.94 mW
     - 175.81 mW

The worst setup path is of the kind that has bound every release, now on
lane 0: ``hit0_data[31]`` through a hold delay cell on its input and one on
the lane register's input, into ``u_distributor.u_lane0.in_word[19]``. Release 1.3's
layout, with the same pins and the RTL before AR-1 and AR-2, had +0.209 ns
on a path of this kind (``hit1_data[15]``). The shift path is
``rst_n`` to ``u_eng0``'s pin under the 3.944 ns budget (+0.849 ns).

make signoff
------------

* ``quad_engine``: SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt,
  levels, faults. The lock check holds 7 files.
* ``helix_finder``: SIGNOFF PASS, 31 passed; not applicable: frozen,
  rebuilt, faults. Both goals passed: ``die_area_um2`` 12,726,935 um2 and
  2000 hits per 1,000 cycles. Mutants 27 of 30 (control 17 of 20), coverage
  99.2% of lines and 97.8% of branches, as in release 1.4: RTL and bench
  are the same.
* The project's checks pass but the curling-track check
  (``runs/project_checks.txt``): the longest hit-bus connection is
  1,390 um, the spare-cell check passes on both levels (farthest 208.1 and
  306.3 um, bound 315 um), flat timing gives +0.518 / +0.130 ns in
  ``func`` (across the engines' edges +1.652 / +0.222 ns) and +1.675 ns in
  ``shift``.

.. code-block:: text

   SIGNOFF PASS quad_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS helix_finder: 31 passed; not applicable: frozen, rebuilt, faults

make handoff and make compare-release
-------------------------------------

Every view of both levels was written and read back, and 13 of 13 checks
on bad inputs failed as they must. Each timing model is within 0.003 ns
(engine) and 0.012 ns (top, ``hit1_ready`` and ``trk_data[6]`` at the slow
corner) of its level's own timing at every data port and corner, against
a tolerance of 0.02 ns. ``doc/handoff_tables.rst`` and
``doc/spare_tables.rst`` are generated from this run.

``make compare-release``, with ``RELEASE_BUILD`` naming r29b, passed both
levels:

.. code-block:: text

   abstract quad_engine: same size 1687.2 x 1213.38 um, 137 pins with 179 shapes on the same layers, die (( 0 0 ) ( 1687200 1213380 )), 315 rows over the same core, 4 macros in the same places
   abstract helix_finder: same size 6829.44 x 1863.54 um, 335 pins with 381 shapes on the same layers, die (( 0 0 ) ( 6829440 1863540 )), 1133 rows over the same core, 6 macros in the same places

On release 1.4 (r32) the same comparison failed on 212 of the top's pins.

What was not run
----------------

No gate-level simulation with timing was run, and density was not
checked.

After the release run
---------------------

* ``make THREADS=8 extra-drc-helix_finder`` in r33's build folder, on a
  copy of the top's GDS (MD5 1936c4385be7286eee651d9d57c88090 on both),
  from 17:37:16 to 19:17:42 (6,026 s, exit 0): PASS drc, 3 of 3 items,
  6,017 s, with the engines and SRAMs as black boxes (the engine's own
  sign-off in that build passed). All six parts logged "Number of DRC
  errors for maximum rule set: 0"; parts 0 and 4 ran longest. CI on
  dfd907d (18:40 to 19:00) and ``make metal-eco`` (19:07 to 19:17) ran
  beside the last part of it.
* CI (``.ci/run``) on dfd907d, the commit of the release documents, with an
  empty home folder: 11 passed, 0 failed, in 1,179 s.
* ``make THREADS=8 metal-eco`` on the working build r33w, whose flow
  inputs are those of 36dd83b (600 s, exit 0): only the stage
  ``13_metal_eco`` ran. ``spare_x0927y0601_buf_4_0`` repeats one load of
  ``u_search.g_col[0].u_column._01944_``; three nets were routed again in
  2 s, with setup +0.682 ns and hold +0.138 ns before and after on the
  router's timing. ``signoff/quad_engine_metal_eco.toml``: SIGNOFF PASS,
  31 checks; frozen: 0 changes to base layers, pins and outline; equiv: 35
  of 35 outputs and 6,442 of 6,442 registers proved equal.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6017 s
   SIGNOFF PASS quad_engine_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

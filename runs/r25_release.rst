Run r25: release 1.2
====================

Commit a64576a, cloned afresh into a work tree where the lock check applies,
with an empty build folder, on this machine (15 cores, 47 GB). The commands
and their wall clock, as the run's script logged them:

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Wall clock
     - Exit
   * - ``make THREADS=8 signoff``
     - 04:04:03
     - 2,573 s (42 min 53 s)
     - 2
   * - ``make THREADS=8 handoff RUN=r25``
     - 04:46:56
     - 73 s
     - 0
   * - ``signoff run signoff/quad_engine.toml --release --out build/release/quad_engine``
     - 04:48:09
     - 547 s
     - 0
   * - ``signoff run signoff/helix_finder.toml --release --out build/release/helix_finder``
     - 04:57:16
     - 1,103 s
     - 0

The kit's extra DRC rules ran beside this run on a copy of the top's GDS of
r22 (``runs/extra_drc.txt``). CI (``.ci/run``) ran beside it on the same
commit, in a work tree, home folder and build folder of its own: 10 passed,
0 failed, in 1,743 s.

Two attempts came first. r23, on commit 053f780, gave SIGNOFF PASS on both
levels in ``make signoff`` (2,305 s), but its ``make handoff`` failed in the
hand-off checks' own test, which held the engine's GDS to release 1.1's
extent; commit 4e4ccfd takes each extent from the level's abstract. r24, on
4e4ccfd, passed ``make signoff`` (2,060 s, SIGNOFF PASS on both levels),
``make handoff`` (73 s) and the engine's release run (549 s). Its top was
then superseded: a stricter floorplan check found the distributor's head
registers 1,965 um from the first stage of the hit bus, and the layout with
them banded needed port buffers after shift repair
(``runs/r22_outline.rst``, steps 5 to 7). r24 was stopped during the top's
release run.

make signoff
------------

Both levels were rebuilt through every stage. Both GDS files are byte for
byte those of the working build r22 (MD5 5bcca73cf3493aa9372aa7b1e8505fca
for the engine, as in r23 and r24, and 146595437bffbdbeb31a94e8920fd861 for
the top).

* ``quad_engine``: SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt,
  levels, faults. The lock check and the goal on ``die_area_um2``
  (2,047,215 um2, at most 2,060,000) passed.
* ``helix_finder``: SIGNOFF PASS, 31 passed; not applicable: frozen,
  rebuilt, faults. Both goals passed: ``die_area_um2`` 12,726,935 um2 (at
  most 12,900,000) and 2000 hits per 1,000 cycles.
* The record check passed on both levels against ``runs/signoff.csv``.
* The project's checks: every one passes but the curling-track check, which
  fails as listed and gives the exit code 2 (``runs/project_checks.txt``).
  The engine's starting utilisation is 53.0%, and the top's longest hit-bus
  connection from register to register is 1,437 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quad_engine``
     - ``helix_finder``
   * - setup, slow corner
     - +0.518 ns
     - +0.393 ns (``hit0_data[15]``)
   * - hold, fast corner
     - +0.124 ns
     - +0.160 ns
   * - scan shift setup, slow corner
     - +4.585 ns
     - +1.210 ns
   * - static IR drop
     - 0.07%
     - 0.84%
   * - power on the bench workload
     - 33.6 mW
     - 170.0 mW
   * - flat timing, func setup / hold
     -
     - +0.455 / +0.127 ns, engine edges +1.540 / +0.234 ns

make handoff
------------

Every view of both levels was written and read back, and 13 of 13 checks
on bad inputs failed as they must. Each timing model is within 0.003 ns
(engine) and 0.008 ns (top) of its level's own timing at every data port and
corner. The stand-alone constraints read outputs at most 0.056 ns (engine)
and 0.198 ns (top) below the project's at the slow corner, the common-path
credit. ``doc/handoff_tables.rst`` is generated from this run.

signoff run --release
---------------------

Both levels give SIGNOFF PASS under the release bars, where nothing may be
open: the engine with 30 checks in 547 s, the top with 31 in 1,103 s. The
top's mutants stay at 26 of 30 (control 17 of 20), as in ``make signoff``.

.. code-block:: text

   SIGNOFF PASS quad_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS helix_finder: 31 passed; not applicable: frozen, rebuilt, faults

What was not run
----------------

The release runs leave the kit's extra DRC rules out, as ``make signoff``
does. In runs of their own on this run's GDS (byte for byte r22's) they
passed at both levels: the engine's in 4,445 s, the top's in 9,448 s, with
the engines as black boxes there (``runs/extra_drc.txt``).

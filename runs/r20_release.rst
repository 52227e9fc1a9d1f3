Run r20: release 1.0
====================

Commit 708997a, cloned afresh into a work tree where the lock check applies,
with an empty build folder, on this
machine (15 cores, 47 GB). The commands and their wall clock, as
the run's script logged them:

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Wall clock
     - Exit
   * - ``make THREADS=8 signoff``
     - 16:53:06
     - 2,122 s (35 min 22 s)
     - 2
   * - ``make THREADS=8 handoff RUN=r20``
     - 17:28:28
     - 70 s
     - 0
   * - ``signoff run signoff/quad_engine.toml --release --out build/release/quad_engine``
     - 17:29:38
     - 586 s
     - 0
   * - ``signoff run signoff/helix_finder.toml --release --out build/release/helix_finder``
     - 17:39:24
     - 1,118 s
     - 1

The kit's extra DRC rules ran beside it on the top's layout, in a run of
their own (``runs/extra_drc.txt``).

make signoff
------------

Both levels were rebuilt through every stage; the layout tool's own cache of
results served each stage whose inputs were unchanged, so the layouts took
minutes. Both GDS files are byte for byte those of r19 (MD5
d0cb409521a45701d2e4e27364c35b82 for the engine,
fe7310b10cf9a4199cc29d9b82cfaf6e for the top), which are the layouts of r17
and r18.

* ``quad_engine``: SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt,
  levels, goals, faults. The lock check passed.
* ``helix_finder``: SIGNOFF OPEN (not signed off), 30 passed; open: mutants;
  not applicable: frozen, rebuilt, faults.
* The project's checks: every one passes but the curling-track check, which
  fails as listed and gives the exit code 2 (``runs/project_checks.txt``).

Figures are in ``runs/signoff_quad_engine.txt`` and
``runs/signoff_helix_finder.txt``; the record check passed (17 and 19 items)
against ``runs/signoff.csv``.

make handoff
------------

Every view of both levels was written and read back
(``doc/handoff_tables.rst`` lists them with their checksums):

* the stand-alone SDCs agree with the project's at every input within
  0.002 ns and read up to 0.144 ns (engine) and 0.258 ns (top) less at the
  outputs, at the slow corner;
* each timing model is within 0.010 ns of its level's own timing at every
  data port and corner;
* against sign-off, the top's model reads -0.077 to +0.002 ns at the inputs
  and 0.29 to 0.30 ns less at the outputs at the slow corner, -0.023 to
  +0.001 ns and 0.13 ns less at the fast; the engine's -0.003 to +0.003 ns
  at the inputs;
* 13 of 13 checks on bad inputs fail as they must.

The manifests name the commit as ``708997a-modified``: ``make signoff`` had
redrawn the pictures ``doc/images/helix_finder_routed.png`` and
``helix_finder_small.png`` in the work tree, and ``git status`` showed no
other change. The Makefile now counts sources only (commit 804bab8). Against
the views made on r19's databases the same day, the GDS, LEF, Liberty and
netlist files are identical; the SPEF files differ in their date line and
the SDC files in the commit named in their head.

signoff run --release
---------------------

* ``quad_engine``: SIGNOFF PASS, 29 passed; not applicable: frozen,
  rebuilt, levels, goals, faults. It notes that the kit's extra rules were
  not run, this being a release of over 10,000 cells.
* ``helix_finder``: SIGNOFF FAIL (not signed off), 30 passed; failed:
  mutants (25 of 30 caught, 85% needed); not applicable: frozen, rebuilt,
  faults. Under the release bars the pending row does not excuse it; the
  survivors are the same five as in r18.

The top's timing with the engine's hand-off views
-------------------------------------------------

The top is built and signed off with the engine's views that the flow writes
on the router's parasitics (DR-45). Sign-off's slack check was run once more
on r20's top with the engine's hand-off views in their place (a copy of
``signoff/helix_finder.toml`` whose ``quad_engine`` macro names
``build/handoff/quad_engine/quad_engine_*.lib``; ``--only slack``, an output
folder of its own): 45 of 45 items pass. Setup in ``func`` at the slow corner
+0.272 ns and hold at the fast corner +0.154 ns, as in the full run; setup in
``shift`` at the slow corner +0.730 ns against +0.654 ns.

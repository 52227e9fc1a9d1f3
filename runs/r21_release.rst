Run r21: release 1.1
====================

Commit 57f1f8d, cloned afresh into a work tree where the lock check applies,
with an empty build folder, on this
machine (15 cores, 47 GB). The commands and their wall clock, as the run's
script logged them:

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Wall clock
     - Exit
   * - ``make THREADS=8 signoff``
     - 22:17:36
     - 2,047 s (34 min 7 s)
     - 2
   * - ``make THREADS=8 handoff RUN=r21``
     - 22:51:43
     - 68 s
     - 0
   * - ``signoff run signoff/quad_engine.toml --release --out build/release/quad_engine``
     - 22:52:51
     - 632 s
     - 0
   * - ``signoff run signoff/helix_finder.toml --release --out build/release/helix_finder``
     - 23:03:23
     - 1,149 s
     - 0

A CI run (``.ci/run``) of commit 5e3f566, which adds a note in ``tools/`` to
57f1f8d, ran beside the release runs in a work tree and build folder of its
own.

make signoff
------------

Both levels were rebuilt through every stage, the layout tool's own cache of
results serving each stage whose inputs were unchanged. Both GDS files are
byte for byte those of r17 to r20 (MD5 d0cb409521a45701d2e4e27364c35b82 for
the engine, fe7310b10cf9a4199cc29d9b82cfaf6e for the top).

* ``quad_engine``: SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt,
  levels, goals, faults. The lock check passed. Mutants 29 of 30 (control 19
  of 20), coverage 98.9% of lines and 97.4% of branches, as in r20.
* ``helix_finder``: SIGNOFF PASS, 31 passed; not applicable: frozen,
  rebuilt, faults. The bench's 12 runs pass, the flood run now with the
  ``room`` test. Mutants::

      PASS  mutants      2 of 2 items passed, 1010 s
      all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

  The survivors are the hit index of ``hf_lane``, the chain-overflow
  counter's byte step, the divider's first row and the APB bridge's capture
  (all), and the tracks counter's top byte, an engine intake's hold path and
  the bin-full counter's third byte (control). Mutant 12, the room check of
  engine 2's lane 1 FIFO, is now caught by ``test=flood,bin_order,room``.
  Coverage 98.8% of lines and 97.6% of branches.
* The project's checks: every one passes but the curling-track check, which
  fails as listed and gives the exit code 2 (``runs/project_checks.txt``).
  The white-box checks pass 13 of 13 runs and catch the four listed
  survivors on copies of the RTL.

Every timing, power and IR-drop figure equals r20's
(``runs/signoff_quad_engine.txt``, ``runs/signoff_helix_finder.txt``); the
record check passed (17 and 19 items) against ``runs/signoff.csv``.

make handoff
------------

Every view of both levels was written and read back, with the same results
as r20 (``doc/handoff_tables.rst``, generated from this run). The GDS, LEF,
Liberty and netlist files are those of r20; the SDC files differ in the
commit named in their head, and the manifests name commit 57f1f8d.

signoff run --release
---------------------

* ``quad_engine``: SIGNOFF PASS, 29 passed; not applicable: frozen,
  rebuilt, levels, goals, faults.
* ``helix_finder``: SIGNOFF PASS, 31 passed; not applicable: frozen,
  rebuilt, faults. Mutants 26 of 30 and control 17 of 20, as in
  ``make signoff``; no pending item was needed.

Both note that the kit's extra rules were not run, these being designs of
over 10,000 cells. Their GDS files are those on which the extra rules passed
in runs of their own (engine r17, 4,758 s; top r19, 9,255 s;
``runs/extra_drc.txt``), so those results hold by checksum and were not run
again.

CI
--

``.ci/run`` on commit 5e3f566 with an empty home folder and a new build
folder: 10 passed, 0 failed in 26 min 4 s, the top's bench step (with its
mutants) taking 1,182 s beside the release runs. The new step runs the
white-box checks and their mutant test (84 s).

What failed or went unchecked
-----------------------------

* ``make curl-check`` fails as listed (0 of 32 curling tracks, 24 of 24 band
  tracks), which gives ``make signoff`` its exit code 2.
* The engine's starting utilisation is 44.4% of its core at the floorplan
  against the requirement's 53% (``make ci-floorplan``), listed in
  ``signoff/pending``; the outline was not changed.
* The kit's extra DRC rules were not run again (same GDS).

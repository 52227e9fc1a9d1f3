Releases
========

Release 1.1
-----------

Release 1.1 of the helix finder is commit 57f1f8d. It was built and checked in run r21 from a clean checkout of
that commit in an empty build folder (``runs/r21_release.rst``). Its RTL,
constraints and flow are those of release 1.0; the commits after it change
documents, run records and the wording of the white-box checks' summary
lines.

Both levels give SIGNOFF PASS in the one ``make signoff`` run r21, and again
under the release bars (``signoff run --release``). Every project check
passes but the curling-track check, which stands in ``signoff/pending`` with
the engine's starting utilisation, so the design is not signed off against
every requirement.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the interface states how the free entries of each engine FIFO follow
       from the accepted hits and gate ``hitN_ready``
     - ``doc/interface.rst``, Room in the engine FIFOs
   * - the top bench's ``room`` test judges ``hitN_ready`` against that rule
       in a flood of each engine, and catches the room-check survivor (26 of
       30 of the top's mutants)
     - ``tb/``, ``designs/helix_finder.json``
   * - white-box store and counter-carry checks, outside the sign-off
       command, with their own mutant test; in CI and the project checks
     - ``tests/whitebox/``, ``make whitebox``, ``make test-whitebox``
   * - the reference model records each hit that the store takes
     - ``model/hf_model_pkg.sv``
   * - the floorplan check prints the starting utilisation from the
       synthesized netlist (engine 44.4%), listed as open
     - ``scripts/check_floorplan.py``, ``doc/floorplan.rst``,
       ``signoff/pending``

Run r21
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Wall clock
     - Result
   * - ``make THREADS=8 signoff``
     - 34 min 7 s
     - exit 2, from the listed curling-track check alone: engine SIGNOFF
       PASS (29 checks), top SIGNOFF PASS (31 checks), every other project
       check passes
   * - ``make THREADS=8 handoff RUN=r21``
     - 1 min 8 s
     - exit 0: every view of both levels written and read back, every
       timing model within 0.010 ns of its level's own timing, 13 of 13
       checks on bad inputs fail as they must
   * - ``signoff run signoff/quad_engine.toml --release``
     - 10 min 32 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/helix_finder.toml --release``
     - 19 min 9 s
     - SIGNOFF PASS, 31 checks (mutants 26 of 30)

The GDS files of both levels are byte for byte those of r17 to r20 (MD5
d0cb409521a45701d2e4e27364c35b82 for the engine,
fe7310b10cf9a4199cc29d9b82cfaf6e for the top), so the runs of the kit's
extra DRC rules on them (``runs/extra_drc.txt``) hold for this release.

Figures
~~~~~~~

Every timing, power, IR-drop, size and scan figure is that of release 1.0
below, from the same layouts. The figures that changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``quad_engine``
     - ``helix_finder``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (was OPEN)
   * - mutants caught, all / control
     - 85% / 70%
     - 96.7% / 95.0%
     - 86.7% / 85.0% (was 83.3% / 85.0%)
   * - white-box checks, runs / listed survivors caught
     -
     - 13 of 13 runs pass, both levels' stimulus
     - 4 of 4 caught on copies of the RTL
   * - starting utilisation, synthesized netlist with macros over the core
     - 53%
     - 44.4% (open)
     -

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - curling tracks and straight tracks above D = 330,000 are not found
       (``make curl-check`` fails as listed)
     - the requirement's rule of two missing layers excludes curling tracks
       before the search sees them, and a bin holds four hits (DR-34, DR-39)
   * - the engine's starting utilisation is 44.4%, not 53%
     - the core was sized for 53% after scan, the tree and repair; the
       outline is kept for this release (``doc/floorplan.rst``)
   * - the engine's views that the top was closed with were written on the
       router's parasitics (DR-45)
     - flat timing on sign-off's parasitics covers the engine edges with
       +1.559 ns of setup and +0.225 ns of hold
   * - five or six columns run only outside sign-off (DR-25)
     - this design has four columns, which one segment FIFO write a cycle
       serves; five and six were run on copies of the RTL in the four-state
       simulator only

What was not run
~~~~~~~~~~~~~~~~

* The release's sign-off runs leave the kit's extra DRC rules out above
  10,000 cells, as they say. The GDS files are those on which the extra
  rules passed in runs of their own (``runs/extra_drc.txt``); they were not
  run again.
* No gate-level simulation with timing (SDF) was run, no test patterns were
  generated, and no chip-level run has read the hand-off views, as for
  release 1.0.
* The white-box checks count for no sign-off figure: the sign-off command's
  mutants are built as one flattened netlist, and its bench may not reach
  inside the design.

Release 1.0
-----------

Release 1.0 of the helix finder is commit 708997a. It was built and checked in run r20 from a clean checkout of
that commit in an empty build folder (``runs/r20_release.rst``). The commits
after it change documents and run records, and the Makefile line that names
the commit in the hand-off manifests.

It is not signed off: the engine gives SIGNOFF PASS, also under the release
bars, and the top gives SIGNOFF OPEN for its mutants alone, which stand in
``signoff/pending`` with the listed curling-track check.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of both levels, unchanged since commit bd10d40 (RTL freeze)
     - ``rtl/``
   * - reference model and self-checking benches of both levels
     - ``model/``, ``tb/``
   * - specification, interface, floorplan, verification, design review,
       integration notes
     - ``doc/``
   * - constraints of both levels and both modes
     - ``constraints/``
   * - flow from synthesis to GDS with scan, stage databases and the
       engineering-change stage; the project's checks; the hand-off
     - ``Makefile``, ``flow/``, ``scripts/``, ``tools/``
   * - sign-off configurations, locked limits and pending items
     - ``signoff/``
   * - hand-off views of both levels, built by ``make handoff`` (GDS, LEF,
       Liberty and SPEF at three corners, netlist, stand-alone SDC of both
       modes at three corners, set-up script, manifest)
     - ``build/handoff/`` after ``make signoff``; listed with their
       checksums in ``doc/handoff_tables.rst``

Run r20
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Wall clock
     - Result
   * - ``make THREADS=8 signoff``
     - 35 min 22 s
     - exit 2, from the listed curling-track check alone: engine SIGNOFF
       PASS (29 checks), top SIGNOFF OPEN (30 checks pass; mutants open),
       every other project check passes
   * - ``make THREADS=8 handoff RUN=r20``
     - 1 min 10 s
     - exit 0: every view of both levels written and read back, every
       timing model within 0.010 ns of its level's own timing, 13 of 13
       checks on bad inputs fail as they must
   * - ``signoff run signoff/quad_engine.toml --release``
     - 9 min 46 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/helix_finder.toml --release``
     - 18 min 38 s
     - SIGNOFF FAIL: 30 checks pass, the mutants fail (25 of 30 caught); under the release bars a pending item is not excused

The layout tool's own cache of results served every stage whose inputs were
unchanged, so the layouts were rebuilt in minutes; they are the layouts of
r17 (engine) and r18 (top), to the byte of their GDS.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``quad_engine``
     - ``helix_finder``
   * - setup, ``func``, slow corner
     - slack >= 0 at 8.695 ns
     - +0.325 ns
     - +0.272 ns (``hit1_data[31]``)
   * - hold, ``func``, fast corner
     - slack >= 0
     - +0.110 ns
     - +0.154 ns
   * - setup, ``shift``, slow corner
     - slack >= 0 at 40 ns
     - +4.576 ns
     - +0.654 ns
   * - flat timing, sign-off's parasitics at each corner
     - slack >= 0
     -
     - func setup +0.324 ns, hold +0.110 ns; across the engine edge +1.559
       and +0.225 ns; shift setup +1.166 ns
   * - static IR drop, each rail
     - 1.5% a level
     - 0.071%
     - 0.920%
   * - port registers from their mean clock
     - 0.5 ns
     - 0.080 ns
     - 0.266 ns
   * - power on the bench workload
     -
     - 33.7 mW
     - 171.5 mW (engines by their Liberty)
   * - cells after synthesis / placed
     - 54,000 / 45,000 after synthesis
     - 43,878 / 51,729
     - 30,953 / 50,137
   * - outline
     -
     - 1,841.76 x 1,323.00 um
     - 7,447.68 x 1,935.36 um
   * - coverage, lines / branches
     - 90% / 90%
     - 98.9% / 97.4%
     - 98.8% / 97.6%
   * - mutants caught, all / control
     - 85% / 70%
     - 96.7% / 95.0%
     - 83.3% / 85.0% (open)
   * - tracks of the band found
     - 100%
     - 100%
     - 100%
   * - scan flush, chains
     - 0 mismatches, 0 faults
     - 10 chains, longest 645
     - 56 chains, longest 667
   * - four-state reset run
     - no unknown control output
     - 0 unknown readings
     - 0 unknown readings
   * - withdrawn 512x64 SRAM
     - none
     - none
     - none

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - the top's mutants, 25 of 30 caught (26 needed; control 17 of 20 meets
       its bar)
     - five survivors, each examined in ``doc/verification.rst``: the hit
       index that reaches no port, the bin divider's first row and the APB
       bridge's capture (no effect on any output), a 32-bit counter's top
       byte (2^24 events), one engine FIFO's room check (1,450 probe runs
       found no stimulus that shows it)
   * - curling tracks and straight tracks above D = 330,000 are not found
       (``make curl-check`` fails as listed)
     - the requirement's rule of two missing layers excludes curling tracks
       before the search sees them, and a bin holds four hits (DR-34, DR-39)
   * - the engine's views that the top was closed with were written on the
       router's parasitics (DR-45)
     - flat timing on sign-off's parasitics covers the engine edges with
       +1.559 ns of setup and +0.225 ns of hold

What was not run
~~~~~~~~~~~~~~~~

* The release's sign-off runs leave the kit's extra DRC rules out above
  10,000 cells, as they say. The extra rules ran in runs of their own on
  the final layouts and passed: the engine's in 4,758 s, the top's (the same
  GDS as r20's) in 9,255 s, with the engines as black boxes there
  (``runs/extra_drc.txt``).
* No gate-level simulation with timing (SDF) was run. Under sign-off every
  bench run passes on the synthesised and the final netlists of both levels
  without delays, from three random starts and from all ones; the project's
  scan flush and reset run are four-state and without delays.
* No test patterns were generated; scan is checked by the flush of every
  chain and the chains' own check.
* The hand-off views were checked by the open tools named in
  ``doc/integration.rst``; no chip-level run has read them.

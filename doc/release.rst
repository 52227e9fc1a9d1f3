Releases
========

Release 1.5
-----------

Release 1.5 of the helix finder is commit 36dd83b. It was built and checked
in run r33 from a clean checkout of that commit in an empty build folder
(``runs/r33_release.rst``). It puts every pin of the top back where release
1.3's abstract has it, which release 1.4 had not done (PN-2), and holds it
there for every later layout. RTL, testbenches and constraints are those of
release 1.4. The engine's layout is release 1.3's, and its GDS byte for byte
release 1.3's. The top was laid out again from its floorplan with release
1.3's outline, core, macros and pins.

Both levels give SIGNOFF PASS in the one ``make signoff`` run r33, with the
lock check (seven files) and their goals on ``die_area_um2``, and again
under the release bars. ``make compare-release`` against release 1.3 passes
at both levels. Every project check passes but the curling-track check, the
one row of ``signoff/pending``, so the design is not signed off against
every requirement.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the floorplan places each of the top's 333 signal ports with its
       layer and shape where release 1.3's abstract has it, and stops on a
       port without a held place, a held place for no port, and a pin off
       its shape or its edge (PN-2); the pin groups that let the pin placer
       choose are gone from the top
     - ``flow/helix_finder/floorplan.tcl``, ``flow/helix_finder/settings.tcl``,
       ``flow/helix_finder/pin_places.tcl``
   * - ``make pin-places`` writes the table of held places from a release's
       abstract
     - ``scripts/pin_places.py``, ``Makefile``
   * - the scan stitch starts each chain at its placed input pin and places
       no pin
     - ``flow/common/scan_stitch.tcl``
   * - the generator and the floorplan's stops are tested on three small
       abstracts and three bad tables, a new CI step
     - ``tests/test_pin_places.sh``, ``make test-pin-places``

Run r33
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Wall clock
     - Result
   * - ``make THREADS=8 signoff``
     - 31 min 34 s
     - exit 2, from the listed curling-track check alone: engine SIGNOFF
       PASS (30 checks), top SIGNOFF PASS (31 checks), every other project
       check passes; both GDS files byte for byte those of the working
       build r33w, and the engine's those of release 1.3
   * - ``make THREADS=8 handoff RUN=r33``
     - 1 min 9 s
     - exit 0: every view of both levels written and read back, every
       timing model within 0.012 ns of its level's own timing, 13 of 13
       checks on bad inputs fail as they must, spare tables written
   * - ``make compare-release`` against release 1.3 built again
     - 11 s
     - exit 0: both levels' size, every pin with its shapes and layers,
       die, rows and macros as in release 1.3
   * - ``signoff run signoff/quad_engine.toml --release``
     - about 8 min 36 s
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/helix_finder.toml --release``
     - 14 min 47 s
     - SIGNOFF PASS, 31 checks; the two ran side by side
   * - ``make THREADS=8 extra-drc-helix_finder``, the kit's extra DRC rules
       on a copy of the top's GDS (MD5 1936c438...)
     - 100 min 26 s
     - PASS drc, 3 of 3 items, 6,017 s; engines and SRAMs as black boxes,
       density not checked

CI (``.ci/run``) on the same commit with an empty home folder, beside the
run: 11 passed, 0 failed, in 22 min 5 s.

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's figures are those of run r32, release 1.5's those of run r33,
from the sign-off reports of ``make signoff``. The engine's are the same in
both, since its layout is (see release 1.4's table).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``helix_finder`` 1.4
     - ``helix_finder`` 1.5
   * - pins against release 1.3
     - 212 of 335 moved
     - all 335 in place
   * - cells placed and routed
     - 50,841
     - 50,897
   * - cell area, um2
     - 1,061,302
     - 1,059,804
   * - routed utilisation, cells and macros
     - 74.6%
     - 74.6%
   * - setup, slow corner
     - +0.071 ns
     - +0.413 ns
   * - hold, fast corner
     - +0.144 ns
     - +0.154 ns
   * - scan shift setup, slow corner
     - +0.955 ns
     - +0.849 ns
   * - port registers from their mean clock
     - 0.228 ns
     - 0.212 ns
   * - flat timing of the top, func setup / hold
     - +0.265 / +0.130 ns
     - +0.518 / +0.130 ns
   * - flat timing of the top, shift setup
     - +1.586 ns
     - +1.675 ns
   * - longest hit-bus connection
     - 1,412 um
     - 1,390 um
   * - spare cells, farthest cell from a spare of its kind
     - 307.3 um
     - 306.3 um
   * - power on the bench workload
     - 175.9 mW
     - 175.8 mW
   * - static IR drop, worst rail
     - 0.87%
     - 0.87%
   * - wire length
     - 3,982,228 um
     - 3,972,735 um
   * - clock latency, slow corner (mean at the port registers)
     - 2.596 ns
     - 2.504 ns

The top's setup slack is +0.413 ns, on the same kind of path as before:
``hit0_data[31]`` through a hold delay cell of its input and one of the lane
register's input into the distributor's lane-0 register. The shift slack,
+0.849 ns, is on the path from ``rst_n`` to ``u_eng0``'s pin under the
3.944 ns budget; flat shift timing with the engines' netlists passes with
+1.675 ns.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - curling tracks and straight tracks above D = 330,000 are not found
       (``make curl-check`` fails as listed)
     - of the 32 curling tracks, the 8 of D = 24,000 turn back before their
       14th layer, which the rule of two missing layers excludes, and the 24
       of D = 28,000 to 30,000 spread their first 14 layers over 48 to 72
       bins against a window of seven (DR-34), and a bin holds four hits
       (DR-39)
   * - five or six columns run only outside sign-off (DR-25)
     - this design has four columns, which one segment FIFO write a cycle
       serves; five and six were run on copies of the RTL in the four-state
       simulator only
   * - the engine's pins are placed by its floorplan's pin groups, not held
       from a table
     - the engine's layout and pins have not changed since release 1.3, and
       ``make compare-release`` holds them; a new placement of the engine
       would need its pins held as the top's are

What was not run
~~~~~~~~~~~~~~~~

* Density was not checked by the kit's extra DRC rules, which otherwise
  passed on the top's release 1.5 GDS, with the engines as black boxes, in
  6,017 s, and on the engine's GDS, release 1.3's, in 4,807 s
  (``runs/extra_drc.txt``).
* No functional change has been made in the metal layers, and no spare has
  been simulated. ``make metal-eco`` repeated its rehearsal (a spare buffer
  as a repeater) on the working build r33w with SIGNOFF PASS.
* The reset tests cover eight ``clk_core`` phases of the ``pclk`` edge. A
  ``presetn`` that rises one ``pclk`` edge before an access's setup, and a
  core reset while the bridge waits for the acknowledge to fall, are not
  tested.
* No gate-level simulation with timing (SDF) was run, no test patterns were
  generated, and no chip-level run has read the hand-off views.

Release 1.4
-----------

Release 1.4 of the helix finder is commit 5489dba. It was built and checked
in run r32 from a clean checkout of that commit in an empty build folder
(``runs/r32_release.rst``). It mends two faults of the APB crossing at core
resets in the top's RTL and the top's test-mode budget for ``rst_n`` to the
engines' pins. The engine's RTL, constraints and layout are those of
release 1.3, and its GDS is byte for byte release 1.3's. The top was laid
out again from its synthesis, since its RTL and constraints changed, with
release 1.3's outline, core and macros; 212 of its 335 pins moved along
their edges with the new placement.

Both levels give SIGNOFF PASS in the one ``make signoff`` run r32, with the
lock check and their goals on ``die_area_um2``, and again under the release
bars. Every project check passes but the curling-track check, the one row
of ``signoff/pending``, so the design is not signed off against every
requirement.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the register file takes the request as seen low only once both
       stages of its synchroniser hold samples taken after its reset, so a
       write that ends with ``apb_pslverr`` during a short ``rst_n`` pulse
       is never carried out (AR-1)
     - ``rtl/top/hf_regfile.sv``
   * - the bridge judges the core-in-reset flag at once, in its idle state
       and while it waits, and its ``presetn`` settle count holds back only
       the raising of the request (AR-2)
     - ``rtl/top/hf_apb_bridge.sv``
   * - the top's shift budget from ``rst_n`` to the engines' pins is the
       8.695 ns bound less the engine's worst test-mode reset path,
       3.944 ns where it was 5.0 ns (SB-1)
     - ``constraints/helix_finder.shift.sdc``, ``doc/integration.rst``
   * - top bench tests ``reset_pulse``, ``reset_order`` and ``reset_wait``
       in the ``resets`` run
     - ``tb/helix_finder_tb_tests.svh``, ``doc/verification.rst``
   * - the track output's frame queue, which takes the hit bus's stage-3
       close, stands in a band at the west end of ``u_eng3``'s span (HB-2)
     - ``flow/helix_finder/settings.tcl``, ``doc/floorplan.rst``
   * - after the top's clock tree, every clock buffer or inverter whose
       output slew on the global routes exceeds 0.25 ns takes the next
       drive strength
     - ``flow/common/clock_drivers.tcl``, ``flow/helix_finder/settings.tcl``
   * - the specification and interface state the late frame's flags, the
       chaining of a late slice, ``ENABLE`` set again before a forced close,
       what ``CNT_TIMEOUT`` counts, the two reset rules where they meet, the
       delays of the counters and ``STATUS.BUSY``, both lanes' hits in one
       edge and the condition of the throughput promise, and the
       curling-track miss is given with both of its causes
     - ``doc/specification.rst``, ``doc/interface.rst``, ``README.md``

Run r32
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Wall clock
     - Result
   * - ``make THREADS=8 signoff``
     - 59 min 25 s
     - exit 2, from the listed curling-track check alone: engine SIGNOFF
       PASS (30 checks), top SIGNOFF PASS (31 checks), every other project
       check passes; both GDS files byte for byte those of the working
       build r32w, and the engine's those of release 1.3
   * - ``make THREADS=8 handoff RUN=r32``
     - 2 min 46 s
     - exit 0: every view of both levels written and read back, every
       timing model within 0.005 ns of its level's own timing, 13 of 13
       checks on bad inputs fail as they must, spare tables written
   * - ``make compare-release`` against release 1.3 built again
     - 52 s
     - exit 2: the engine's size, 137 pins, die, rows and macros as in
       release 1.3; the top's size, core and macros as well, but 212 of its
       335 pins stand elsewhere along their edges
   * - ``signoff run signoff/quad_engine.toml --release``
     - 22 min 52 s
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/helix_finder.toml --release``
     - 35 min 10 s
     - SIGNOFF PASS, 31 checks

CI (``.ci/run``) on the same commit with an empty home folder, beside the
run: 10 passed, 0 failed, in 28 min 39 s. The attempt r31 and the working
build r32w that led to this layout are described in
``runs/r32_release.rst``.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are those of run r29, release 1.4's those of run r32,
from the sign-off reports of ``make signoff``. The engine's are the same in
both, since its layout is.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quad_engine`` 1.3 and 1.4
     - ``helix_finder`` 1.3
     - ``helix_finder`` 1.4
   * - die area, um2
     - 2,047,215
     - 12,726,935
     - 12,726,935
   * - cells after synthesis
     - 43,878
     - 30,953
     - 30,986
   * - cells placed and routed
     - 52,521
     - 51,098
     - 50,841
   * - cell area, um2
     - 867,858
     - 1,066,579
     - 1,061,302
   * - routed utilisation, cells and macros
     - 62.5%
     - 74.6%
     - 74.6%
   * - setup, slow corner
     - +0.518 ns
     - +0.209 ns
     - +0.071 ns
   * - hold, fast corner
     - +0.121 ns
     - +0.152 ns
     - +0.144 ns
   * - scan shift setup, slow corner
     - +3.944 ns
     - +1.175 ns
     - +0.955 ns
   * - port registers from their mean clock
     - 0.066 ns
     - 0.292 ns
     - 0.228 ns
   * - flat timing of the top, func setup / hold
     -
     - +0.366 / +0.130 ns
     - +0.265 / +0.130 ns
   * - flat timing of the top, shift setup
     -
     - +0.908 ns
     - +1.586 ns
   * - power on the bench workload
     - 34.8 mW
     - 176.1 mW
     - 175.9 mW
   * - static IR drop, worst rail
     - 0.07%
     - 0.87%
     - 0.87%
   * - wire length
     - 2,427,169 um
     - 3,995,786 um
     - 3,982,228 um
   * - clock latency, slow corner (mean at the port registers)
     - 1.462 ns
     - 2.520 ns
     - 2.596 ns
   * - mutants, top (all, control)
     -
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, top (lines, branches)
     -
     - 98.8%, 97.6%
     - 99.2%, 97.8%

The top's setup slack is +0.071 ns, against +0.209 ns in release 1.3, on
the same kind of path: ``hit1_data[31]`` through the hold delay cells of its
input and of the lane register's input into the distributor's lane-1
register. Repair on the routed database, which aims at 0.1 ns on its own
extraction, reached +0.053 ns there and could not shorten the path without
giving up the input's hold budget. The top's shift slack, +0.955 ns, is on
the path from ``rst_n`` to ``u_eng0``'s pin under the 3.944 ns budget. Flat
shift timing with the engines' netlists, which holds the whole test-mode
reset path to the 8.695 ns bound, passes with +1.586 ns, on the path from
``rst_n`` to a lane register of the top (+0.908 ns in release 1.3, into
engine 0's line search). The mended register file and bridge add 33 cells
after synthesis.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - curling tracks and straight tracks above D = 330,000 are not found
       (``make curl-check`` fails as listed)
     - of the 32 curling tracks, the 8 of D = 24,000 turn back before their
       14th layer, which the rule of two missing layers excludes, and the 24
       of D = 28,000 to 30,000 spread their first 14 layers over 48 to 72
       bins against a window of seven (DR-34), and a bin holds four hits
       (DR-39)
   * - 212 of the top's 335 pins stand elsewhere along their edges than in
       release 1.3 (``make compare-release`` fails)
     - the pin groups let the new placement choose each pin's place within
       its edge's span; only the top's scan pins are held at released
       places, so a chip wired to release 1.3's abstract must follow this
       one, or the flow must hold every pin as it holds the scan pins
   * - five or six columns run only outside sign-off (DR-25)
     - this design has four columns, which one segment FIFO write a cycle
       serves; five and six were run on copies of the RTL in the four-state
       simulator only

What was not run
~~~~~~~~~~~~~~~~

* The kit's extra DRC rules, which sign-off leaves out above 10,000 cells,
  were not run on the top's release 1.4 GDS. A run on the top of the
  working build r30, beside its sign-off and CI, lost parts of up to 15 GB
  each to the machine's out-of-memory killer, and a run alone takes about
  three hours. On the engine's GDS, which is release 1.3's, they passed in
  4,807 s (``runs/extra_drc.txt``). Density was not checked.
* ``make metal-eco`` was not run again. It ran at commit 43cfea0 (r29) on
  the engine that this release keeps byte for byte. No functional change
  has been made in the metal layers, and no spare has been simulated.
* The reset tests cover eight ``clk_core`` phases of the ``pclk`` edge. A
  ``presetn`` that rises one ``pclk`` edge before an access's setup, and a
  core reset while the bridge waits for the acknowledge to fall, are not
  tested.
* No gate-level simulation with timing (SDF) was run, no test patterns were
  generated, and no chip-level run has read the hand-off views.

Release 1.3
-----------

Release 1.3 of the helix finder is commit 43cfea0. It was built and checked
in run r29 from a clean checkout of that commit in an empty build folder
(``runs/r29_release.rst``). Its RTL, testbenches, constraints' figures and
floorplan are those of release 1.2. It adds spare cells to both levels for
a fix in the metal layers alone, and rehearses such a fix on the engine.

Both levels give SIGNOFF PASS in the one ``make signoff`` run r29, with the
lock check and their goals on ``die_area_um2``, and again under the release
bars. The metal-only rehearsal gives SIGNOFF PASS with sign-off's frozen
check on the base layers, pins and outline. Every project check passes but
the curling-track check, the one row of ``signoff/pending``, so the design is
not signed off against every requirement.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - a stage after the scan stitch places clusters of fifteen spare cells
       and four ties, 52 in the engine and 54 in the top's spine, fixed in
       place with their inputs tied low; the spare flops are on the
       ``clk_core`` tree, held in reset and outside the chains (SP-1)
     - ``flow/common/spares.tcl``, ``flow/*/spares.tcl``,
       ``doc/floorplan.rst``
   * - the pitch of the clusters comes from the longest wire the weakest
       kind may drive at the slow corner within Liberty's slew limit (a
       315 um bound)
     - ``scripts/spare_plan.py``, ``doc/floorplan.rst``
   * - the spare-cell check, among the project checks, with a test on seven
       bad inputs in CI
     - ``scripts/check_spares.py``, ``tests/test_check_spares.sh``
   * - ``make metal-eco``: a spare buffer wired into a net of the routed
       engine as a repeater, only the touched nets routed again, and its own
       sign-off configuration with ``[frozen]`` on base layers, pins and
       outline
     - ``flow/common/metal_eco.tcl``, ``signoff/quad_engine_metal_eco.toml``
   * - the engine's checks stand in ``signoff/quad_engine.common.toml``,
       which the engine's and the rehearsal's configurations include
     - ``signoff/``
   * - repair on the routed database counts a load over its limit once
       scaled by the 12% more capacitance that sign-off's slow corner reads
       (one engine net read 308.8 fF at sign-off for a limit of 300)
     - ``flow/common/eco.tcl``, ``flow/*/eco_settings.tcl``
   * - each level's hand-off abstract and floorplan compared with release
       1.2's: size, every pin's layers and shapes, die, rows and macros
     - ``make compare-release``, ``scripts/compare_abstract.py``
   * - spare tables in the integration notes, and the spare clusters marked
       in the layout pictures
     - ``doc/spare_tables.rst``, ``scripts/save_image.tcl``
   * - the top's own scan pins are held where release 1.2 put them, since a
       new placement had moved 32 of them (PN-1)
     - ``flow/common/scan_stitch.tcl``, ``flow/helix_finder/scan_pins.tcl``,
       ``scripts/pin_places.py``
   * - the top's locked limits name the die-area goal's 76.8% as cells and
       macros over release 1.1's core (LC-1); no bound changed
     - ``signoff/helix_finder.limits.toml``

Run r29
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Wall clock
     - Result
   * - ``make THREADS=8 signoff``
     - 82 min 49 s
     - exit 2, from the listed curling-track check alone: engine SIGNOFF
       PASS (30 checks), top SIGNOFF PASS (31 checks), every other project
       check passes, the spare-cell check included; both GDS files byte for
       byte those of the working build r26
   * - ``make THREADS=8 handoff RUN=r29``
     - 3 min 31 s
     - exit 0: every view of both levels written and read back, every
       timing model within 0.007 ns of its level's own timing, 13 of 13
       checks on bad inputs fail as they must, spare tables written
   * - ``make compare-release`` against release 1.2 built again
     - 28 s
     - exit 0: both levels' size, 137 and 335 pins with every shape and
       layer, die, rows and macro places as in release 1.2
   * - ``make THREADS=8 metal-eco``
     - 25 min 46 s
     - SIGNOFF PASS, 31 checks; frozen finds 0 changes to base layers,
       pins and outline; 3 nets routed again
   * - ``signoff run signoff/quad_engine.toml --release``
     - 21 min 35 s
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/helix_finder.toml --release``
     - 35 min 42 s
     - SIGNOFF PASS, 31 checks

The times are longer than release 1.2's since CI, the kit's extra DRC rules
on the top and a rebuild of release 1.2 for the comparison ran beside the
run. CI (``.ci/run``) on the same commit with an empty home folder: 10
passed, 0 failed, in 42 min 3 s. Two earlier attempts, r27 and r28, are
described in ``runs/r29_release.rst``.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are those of run r25, release 1.3's those of run r29,
from the sign-off reports of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quad_engine`` 1.2
     - ``quad_engine`` 1.3
     - ``helix_finder`` 1.2
     - ``helix_finder`` 1.3
   * - die area, um2
     - 2,047,215
     - 2,047,215
     - 12,726,935
     - 12,726,935
   * - spare cells and ties
     -
     - 780 and 208 (1.51% of the placed cells)
     -
     - 810 and 216 (1.61%)
   * - cells placed and routed
     - 51,272
     - 52,521
     - 49,925
     - 51,098
   * - cell area, um2
     - 849,410
     - 867,858 (+2.2%)
     - 1,049,540
     - 1,066,579 (+1.6%)
   * - routed utilisation, cells and macros
     - 61.6%
     - 62.5%
     - 74.5%
     - 74.6%
   * - setup, slow corner
     - +0.518 ns
     - +0.518 ns
     - +0.393 ns
     - +0.209 ns
   * - hold, fast corner
     - +0.124 ns
     - +0.121 ns
     - +0.160 ns
     - +0.152 ns
   * - scan shift setup, slow corner
     - +4.585 ns
     - +3.944 ns
     - +1.210 ns
     - +1.175 ns
   * - flat timing of the top, func setup / hold
     -
     -
     - +0.455 / +0.127 ns
     - +0.366 / +0.130 ns
   * - flat timing of the top, shift setup
     -
     -
     - +1.528 ns
     - +0.908 ns
   * - power on the bench workload
     - 33.6 mW
     - 34.8 mW
     - 170.0 mW
     - 176.1 mW
   * - static IR drop, worst rail
     - 0.07%
     - 0.07%
     - 0.84%
     - 0.87%
   * - wire length
     - 2,403,249 um
     - 2,427,169 um (+1.0%)
     - 3,988,069 um
     - 3,995,786 um (+0.2%)
   * - clock latency, slow corner (mean at the port registers)
     - 1.369 ns
     - 1.462 ns
     - 2.848 ns
     - 2.520 ns

The engine draws 1.2 mW more. The spares take 0.50 mW, mostly at the clock
pins of their 104 flops, and the tree that clocks them has 67 more buffers
(0.66 mW). The top's 6.1 mW are four engines' share and its own spares. The
top's worst setup path runs from ``hit1_data[15]`` through the two hold delay
cells of its input to the distributor's lane-1 register (+0.209 ns), where
release 1.2's ran from ``hit0_data[15]`` into lane 0 (+0.393 ns). Repair on
the routed database did not shorten it with a margin of 0.3 ns, since the
delay cells hold the input's hold budget. The engine's worst shift path is the
test-mode reset from ``rst_n`` to column 3 of the line search, whose buffer
chain repair built anew around the clusters: +3.944 ns, 0.056 ns under the
4 ns that the engine keeps for the top's distribution of the reset. The top's
flat shift timing with the engines' netlists, which contains that
distribution, passes with +0.908 ns (+1.528 ns in release 1.2) on the same
path, ``rst_n`` to column 3 of engine 0's line search: the top loses there
the engine's 0.641 ns. Flat ``func`` setup, +0.366 ns for +0.455, is the top's
own worst path, ``hit1_data[15]`` into the distributor's lane-1 register.

Mutants, coverage and bench figures are those of release 1.2, since the RTL
and benches did not change.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - curling tracks and straight tracks above D = 330,000 are not found
       (``make curl-check`` fails as listed)
     - of the 32 curling tracks, the 8 of D = 24,000 turn back before their
       14th layer, which the rule of two missing layers excludes, and the 24
       of D = 28,000 to 30,000 spread their first 14 layers over 48 to 72
       bins against a window of seven (DR-34), and a bin holds four hits
       (DR-39)
   * - five or six columns run only outside sign-off (DR-25)
     - this design has four columns, which one segment FIFO write a cycle
       serves; five and six were run on copies of the RTL in the four-state
       simulator only
   * - the engine's shift slack on the test-mode reset, +3.944 ns at sign-off,
       is 0.056 ns under the 4 ns kept for the top; the flow's own extraction
       read 4.020 ns
     - sign-off passes at both levels and in the top's flat shift timing;
       the margin is a planning figure of the engine

What was not run
~~~~~~~~~~~~~~~~

* The release's sign-off runs leave the kit's extra DRC rules out above
  10,000 cells, as they say. In runs of their own on the release GDS they
  passed on the engine in 4,807 s. On the top they are open: a first run
  passed nothing, since sign-off stopped its two longest parts at its
  limit of 180 minutes while the release run went beside it (the other four
  parts logged 0 errors), and a second run with a limit of 300 minutes
  started at 17:17:10. Density was not checked
  (``runs/extra_drc.txt``).
* The metal-only rehearsal keeps the function. No functional change has been
  made in the metal layers, and no spare has been simulated.
* No gate-level simulation with timing (SDF) was run, no test patterns were
  generated, and no chip-level run has read the hand-off views.

Release 1.2
-----------

Release 1.2 of the helix finder is commit a64576a. It was built and checked
in run r25 from a clean checkout of that commit in an empty build folder
(``runs/r25_release.rst``). Its RTL and testbench are those of release 1.1.
The commits after it change documents, run records and two comments, and
rebuild the same GDS files.

Both levels give SIGNOFF PASS in the one ``make signoff`` run r25, with the
lock check and their goals on ``die_area_um2``, and again under the release
bars (``signoff run --release``). Every project check passes but the
curling-track check, the one row of ``signoff/pending``, so the design is not
signed off against every requirement.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the engine's core is its synthesized cells and macros over 0.53, with
       no growth factor: 1,667.04 x 1,190.70 um, starting utilisation 53.0%
       (OL-1); pins 3 um long, so that the top's router reaches them clear of
       the engine's own wiring
     - ``flow/quad_engine/``, ``doc/floorplan.rst``
   * - four such engines in a row with 20.16 um channels, and the spine
       derived again from its east end at the narrower width (619.9 um)
     - ``flow/helix_finder/floorplan.tcl``
   * - the distributor's bus and head registers and the three stages in
       bands 1.1 to 1.25 mm apart, so that the hit bus is registered at
       least every 1.5 mm (HB-1)
     - ``flow/helix_finder/settings.tcl``, ``doc/floorplan.rst``
   * - the engine's views for the top are written on its sign-off-grade
       parasitics at each corner, as the hand-off views are (DR-45)
     - ``flow/common/abstract.tcl``, ``Makefile``
   * - a scan-shift engineering change on the routed database, which sizes
       up the cells of shift paths under its margin, such as a test-mode
       reset that the functional change had buffered with the smallest cells
     - ``flow/common/eco_shift.tcl``
   * - the floorplan check bars the engine's starting utilisation at 52.5%
       to 54.0% and holds the hit bus to 1.5 mm from register to register at
       the top. Each is seen to fail on bad inputs, and both are project
       checks, with a check of the feed points
     - ``scripts/check_floorplan.py``, ``tests/``
   * - both levels' IR-drop feed points written from the top's new layout
     - ``make feed-points``, ``signoff/*.toml``
   * - goals on ``die_area_um2`` in both levels' locked limits
     - ``signoff/*.limits.toml``
   * - a release is named by its commit and its release run (RL-1)
     - README, this file

Run r25
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Wall clock
     - Result
   * - ``make THREADS=8 signoff``
     - 42 min 53 s
     - exit 2, from the listed curling-track check alone: engine SIGNOFF
       PASS (30 checks), top SIGNOFF PASS (31 checks), every other project
       check passes
   * - ``make THREADS=8 handoff RUN=r25``
     - 1 min 13 s
     - exit 0: every view of both levels written and read back, every
       timing model within 0.008 ns of its level's own timing, 13 of 13
       checks on bad inputs fail as they must
   * - ``signoff run signoff/quad_engine.toml --release``
     - 9 min 7 s
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/helix_finder.toml --release``
     - 18 min 23 s
     - SIGNOFF PASS, 31 checks

CI (``.ci/run``) ran beside it on the same commit with an empty home folder:
10 passed, 0 failed, in 29 min 3 s. Two earlier release attempts, r23 and
r24, are described in ``runs/r25_release.rst``.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are those of run r21, release 1.2's those of run r25,
from the sign-off reports of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quad_engine`` 1.1
     - ``quad_engine`` 1.2
     - ``helix_finder`` 1.1
     - ``helix_finder`` 1.2
   * - die, um
     - 1,841.76 x 1,323.00
     - 1,687.20 x 1,213.38
     - 7,447.68 x 1,935.36
     - 6,829.44 x 1,863.54
   * - die area, um2 (goal)
     - 2,436,648
     - 2,047,215 (2,060,000), -16.0%
     - 14,413,942
     - 12,726,935 (12,900,000), -11.7%
   * - starting utilisation
     - 44.4%
     - 53.0%
     -
     -
   * - routed utilisation, cells and macros
     - 51.8%
     - 61.6%
     - 76.8%
     - 74.5%
   * - setup, slow corner
     - +0.325 ns
     - +0.518 ns
     - +0.272 ns
     - +0.393 ns
   * - hold, fast corner
     - +0.110 ns
     - +0.124 ns
     - +0.154 ns
     - +0.160 ns
   * - scan shift setup, slow corner
     - +4.576 ns
     - +4.585 ns
     - +0.654 ns
     - +1.210 ns
   * - flat timing of the top, func setup / hold
     -
     -
     - +0.324 / +0.110 ns
     - +0.455 / +0.127 ns
   * - power on the bench workload
     - 33.7 mW
     - 33.6 mW
     - 171.5 mW
     - 170.0 mW
   * - static IR drop, worst rail
     - 0.07%
     - 0.07%
     - 0.92%
     - 0.84%
   * - wire length
     - 2,443,457 um
     - 2,403,249 um (-1.6%)
     - 4,158,061 um
     - 3,988,069 um (-4.1%)
   * - cells placed and routed
     - 51,729
     - 51,272
     - 50,137
     - 49,925
   * - clock latency, slow corner (mean at the port registers)
     - 1.612 ns
     - 1.369 ns
     - 2.948 ns
     - 2.848 ns

Mutants, coverage and bench figures are those of release 1.1, since the RTL
and benches did not change. The scan chains were stitched again on the new
placements. The engine keeps ten chains of 644 or 645 flops, and the top's
15 ``clk_core`` chains hold 665 to 668 flops (665 to 667 before).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - curling tracks and straight tracks above D = 330,000 are not found
       (``make curl-check`` fails as listed)
     - of the 32 curling tracks, the 8 of D = 24,000 turn back before their
       14th layer, which the rule of two missing layers excludes, and the 24
       of D = 28,000 to 30,000 spread their first 14 layers over 48 to 72
       bins against a window of seven (DR-34), and a bin holds four hits
       (DR-39)
   * - five or six columns run only outside sign-off (DR-25)
     - this design has four columns, which one segment FIFO write a cycle
       serves; five and six were run on copies of the RTL in the four-state
       simulator only

What was not run
~~~~~~~~~~~~~~~~

* The release's sign-off runs leave the kit's extra DRC rules out above
  10,000 cells, as they say. In runs of their own on the release GDS they
  passed at both levels: the engine's in 4,445 s, the top's in 9,448 s, with
  the engines as black boxes there (``runs/extra_drc.txt``). Density was
  not checked.
* No gate-level simulation with timing (SDF) was run, no test patterns were
  generated, and no chip-level run has read the hand-off views.
* The white-box checks count for no sign-off figure: the sign-off command's
  mutants are built as one flattened netlist, and its bench may not reach
  inside the design.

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
     - of the 32 curling tracks, the 8 of D = 24,000 turn back before their
       14th layer, which the rule of two missing layers excludes, and the 24
       of D = 28,000 to 30,000 spread their first 14 layers over 48 to 72
       bins against a window of seven (DR-34), and a bin holds four hits
       (DR-39)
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
     - of the 32 curling tracks, the 8 of D = 24,000 turn back before their
       14th layer, which the rule of two missing layers excludes, and the 24
       of D = 28,000 to 30,000 spread their first 14 layers over 48 to 72
       bins against a window of seven (DR-34), and a bin holds four hits
       (DR-39)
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

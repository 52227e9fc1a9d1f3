Run r32: release 1.4
====================

Commit 5489dba, cloned afresh into a work tree where the lock check
applies, with an empty build folder, on this machine (15 cores, 47 GB). The
commands and their wall clock, as the run's script logged them:

.. list-table::
   :header-rows: 1

   * - Command
     - Start (UTC)
     - Wall clock
     - Exit
   * - ``make THREADS=8 signoff``
     - 07:10:01
     - 3,565 s (59 min 25 s)
     - 2
   * - ``make THREADS=8 handoff RUN=r32``
     - 08:23
     - 166 s
     - 0
   * - ``make compare-release RELEASE_BUILD=...``
     - 08:26
     - 52 s
     - 2
   * - ``signoff run signoff/quad_engine.toml --release --out build/release/quad_engine``
     - 08:26
     - 1,372 s
     - 0
   * - ``signoff run signoff/helix_finder.toml --release --out build/release/helix_finder``
     - 08:26
     - 2,110 s
     - 0

``make signoff`` exits 2 because the curling-track check fails, as listed.
The two ``--release`` runs went side by side.

CI (``.ci/run``) ran beside it on the same commit, in a work tree, home
folder and build folder of its own: 10 passed, 0 failed, in 1,719 s. ``make compare-release``
read a build of release 1.3 (commit 43cfea0) made again with ``make -k
THREADS=4 engine top handoff`` in a folder of its own, whose engine and top
GDS came out byte for byte those of r29 (MD5
c034dfe075e52a3f6981b7f807d15ae9 and 0e1dfaca25fe164567bfb63cab773c84).
That build has no sign-off run, so its hand-off stopped at the timing
comparison after writing both abstracts.

How the layout came about
-------------------------

The top's RTL (commit 4dfb982) and shift constraints (86e0e3e) changed, so
the top was laid out again from its synthesis. The engine was rebuilt in
every run below and came out byte for byte release 1.3's (MD5
c034dfe075e52a3f6981b7f807d15ae9).

r30, a working build of those commits, took the top's shift budget of
3.944 ns to the engines' pins from -1.002 ns before the flow's shift repair
to +0.253 ns after it. Its sign-off passed every check but four, none of
them a fault of the layout: DRC, whose KLayout process the out-of-memory
killer stopped while the kit's extra DRC rules and CI ran beside it; LVS
and the level check, which read the engine's sign-off report from a folder
where it was not; and the record check, before ``--record`` wrote the
top's figures (commit c69007a).

r31, a release attempt from a clean checkout of e5a5bdd, gave SIGNOFF PASS
on both levels in ``make signoff`` (3,817 s), with the top's GDS byte for
byte r30's (MD5 48cb878fc3abf124c6525e275a055d74): setup +0.226 ns, hold
+0.157 ns, shift +1.044 ns. The top's floorplan check failed, and the run
went no further:

.. code-block:: text

   hit bus: 6924 register-to-register connections, the longest 1598 um (g_bus_stage[3].u_stage.stage[0][105]$_DFF_PN0_ to u_track_out.fq_info[1]$_DFFE_PN0P_)
   FAIL hit-bus connection of 1598 um, over 1500, from g_bus_stage[3].u_stage.stage[0][105]$_DFF_PN0_ to u_track_out.fq_info[1]$_DFFE_PN0P_

Stage 3 of the hit bus stands in a band 1.1 to 1.25 mm from stage 2, but
the registers that take its close, the track output's frame queue, stood
anywhere in the track output's region over ``u_eng3``, and the new
placement put them by the east pins, where release 1.3's placement had
left them within the bound. Commit 1ee7ac2 stands the frame queue
(``u_track_out.fq_*``) in a band at the west end of ``u_eng3``'s span,
0.06 of its width (101 um), at the height of the other bands (HB-2). On the
working build r32w the floorplan check then passed with the longest
connection 1,412 um, from stage 1 to a head register of the distributor.

The first sign-off of r32w failed the port-skew check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.51422 ns (at most 0.5), g_port[2].u_port.cfg_wdata[0]$_DFF_PN0_/CLK at 3.124, mean 2.61; 1 of 163 port registers over

A ``make flat-timing`` at 4 threads ran in the same build folder during that
sign-off, and since every stage's stamp holds the thread count, it rebuilt
both levels under it; the sign-off's figures may therefore mix two layouts.
On the layout that it left, the register's clock passed
``clkbuf_14_5_0_clk_core``, an ``sg13g2_buf_1`` that the tree had placed
in the free band north of the regions and that drove 0.102 pF over about
570 um to a buffer beside stage 2, with an output slew of 0.647 ns (the
next stage took 0.368 ns for it). The tree's buffers stand outside the
spine's regions, so such wires recur wherever the placement moves a
cluster. Commit 74ad9dd gives every clock buffer or inverter of the top
whose output slew on the global routes exceeds 0.25 ns the next drive
strength, until it holds. In the 8-thread build it sized up nine drivers,
that one from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` (0.228 ns):

.. code-block:: text

   clock tree: clkbuf_14_5_0_clk_core from sg13g2_buf_1 to sg13g2_buf_2, slew 0.228 ns
   clock tree: clkbuf_3_2__f_g_port_2__u_port_u_fifo0__0005_ from sg13g2_inv_2 to sg13g2_inv_4, slew 0.210 ns
   clock tree: 9 drivers sized up for a slew bound of 0.25 ns

The second sign-off of r32w, with ``--record``, gave SIGNOFF PASS with the
port registers within 0.228 ns of their mean (commit 5489dba records its
figures), and the project checks passed on it but the listed curling-track
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r32w, then r32
   * - setup, slow corner
     - +0.226 ns
     - +0.071 ns
   * - hold, fast corner
     - +0.157 ns
     - +0.144 ns
   * - scan shift setup
     - +1.044 ns
     - +0.955 ns
   * - port registers from their mean clock
     - 0.117 ns
     - 0.228 ns
   * - longest hit-bus connection
     - 1,598 um (fails)
     - 1,412 um
   * - placed cells
     - 50,924
     - 50,841
   * - power
     - 175.65 mW
     - 175.94 mW

The worst setup path of the new layout is of the kind that has bound every
release: ``hit1_data[31]`` through the hold delay cells of its input and of
the lane register's input, into ``u_distributor.u_lane1.in_word[28]``. The
routed database's repair, which aims at 0.1 ns on its own extraction, had
reached +0.053 ns there and could not shorten it without giving up the
hold budget of the input.

make signoff
------------

Both levels were rebuilt through every stage. Both GDS files are byte for
byte those of the working build r32w (MD5 c034dfe075e52a3f6981b7f807d15ae9
for the engine and 8516f5cc45f89f405815ad6dd8bb679f for the top), on which
the figures were recorded with ``--record``.

* ``quad_engine``: SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt,
  levels, faults.
* ``helix_finder``: SIGNOFF PASS, 31 passed; not applicable: frozen,
  rebuilt, faults. Both goals passed: ``die_area_um2`` 12,726,935 um2 and
  2000 hits per 1,000 cycles. Mutants 27 of 30 (control 17 of 20), where
  release 1.3 had 26: the bridge mutant in its wait state is caught by
  ``reset_wait``.
* The project's checks pass but the curling-track check
  (``runs/project_checks.txt``): the longest hit-bus connection is
  1,412 um, the spare-cell check passes on both levels (farthest 208.1 and
  307.3 um, bound 315 um), flat timing gives +0.265 / +0.130 ns in
  ``func`` and +1.586 ns in ``shift``.

.. code-block:: text

   SIGNOFF PASS quad_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS helix_finder: 31 passed; not applicable: frozen, rebuilt, faults

make handoff and make compare-release
-------------------------------------

Every view of both levels was written and read back, and 13 of 13 checks
on bad inputs failed as they must. Each timing model is within 0.003 ns
(engine) and 0.005 ns (top) of its level's own timing at every data port and
corner. ``doc/handoff_tables.rst`` and ``doc/spare_tables.rst`` are
generated from this run.

``make compare-release``, with ``RELEASE_BUILD`` naming the rebuilt
release 1.3, passed the engine and failed the top on its pins:

.. code-block:: text

   abstract quad_engine: same size 1687.2 x 1213.38 um, 137 pins with 179 shapes on the same layers, die (( 0 0 ) ( 1687200 1213380 )), 315 rows over the same core, 4 macros in the same places
   abstract helix_finder: FAIL pin apb_paddr[10] differs: [('Metal4', (4749.26, 1862.82, 4749.46, 1863.54))] against [('Metal4', (4736.66, 1862.82, 4736.86, 1863.54))]
   abstract helix_finder: FAIL, 212 differences

The 212 are the 96 hit-lane data pins, the 34 track-output pins, the 68 APB
data and address pins, and ``apb_psel``, ``apb_pwrite``, ``apb_pready``,
``apb_pslverr``, ``clk_core``, ``pclk``, ``rst_n``, ``presetn``,
``scan_en``, ``test_mode``, ``hit0_ready``, ``hit0_valid``, ``hit1_ready``
and ``hit1_valid``, each moved along its own edge on its own layer. The
floorplan's pin groups give each group a span of its edge and let the pin
placer choose places from the placement, and only the top's scan pins are
held at released places (PN-1). Holding every pin of the top at release
1.3's places, as the scan pins are held, and laying the top out again is
open; it was found after the release run and not done.

What was not run
----------------

The kit's extra DRC rules were not run on this top (``runs/extra_drc.txt``).
``make metal-eco`` was not run again; it ran at 43cfea0 (r29) on the same
engine. No gate-level simulation with timing was run.


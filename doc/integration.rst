Integration notes
=================

``helix_finder`` is a hard block for the trigger ASIC. It holds four placed
copies of the hardened quadrant engine ``quad_engine``, two 256x32 SRAM
macros and the shared logic, and is placed as one macro on the chip. These
notes give what the chip team needs to place, connect, time and test it.

The figures come from run r33, the build of release 1.5: ``make signoff``
and then ``make handoff RUN=r33`` from a clean checkout of commit 36dd83b
(``runs/r33_release.rst``). The tables in the sections marked
*generated* come from ``doc/handoff_tables.rst``, which ``make handoff``
writes from the views themselves (``scripts/handoff_tables.py``).

Views
-----

``make handoff`` builds one folder for each level under ``build/handoff/``
from the final databases of a build in which ``make signoff`` has run. Every
file is listed in the folder's ``MANIFEST.tsv`` with its size, SHA-256 and the
commit it was built from.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - the final layout streamed by KLayout with the kit's cell and SRAM
       layouts merged; the top's holds the engine's GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - written from the final database: pins, obstructions on every layer
       that the block uses, supply pins
   * - Liberty, slow, typical, fast
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - a timing model of the whole level as one cell, one session a corner,
       written on that corner's parasitics and the stand-alone functional
       constraints without their input drivers; the top's holds the engines
       through their own views
   * - netlist
     - ``LEVEL.v``
     - the final netlist with scan; the top instantiates ``quad_engine`` as a
       cell
   * - SPEF, each corner
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenROAD's extractor with the kit's rules on the final layout; the
       kit's rules are nominal only, so the slow corner's file carries the
       capacitance times 1.12 and the fast one's times 0.88, as sign-off
       times them (the kit's own maximum and minimum rule set gives +11.5%
       and -11.8% on the engine)
   * - SDC, ``func`` and ``shift``, each corner
     - ``LEVEL.MODE.CORNER.sdc``
     - stand-alone: the project's constraints as the timer holds them on
       the final layout, with the clock arrival at the port budgets'
       reference register written as numbers for the corner
       (``scripts/handoff_sdc.py``, see Port budgets)
   * - set-up script
     - ``setup.tcl``
     - reads the kit's technology, cell and SRAM views for the corner in
       ``HANDOFF_CORNER``, then the level's abstract and timing model (the
       top's reads the engine's views from ``../quad_engine``)

Each view is read back before ``make handoff`` ends, and the checks fail on
bad inputs (``tests/test_handoff_checks.sh``, 13 cases):

* OpenROAD reads each abstract with the kit's technology LEF: class BLOCK, a
  power and a ground pin, and every port of the netlist as a pin.
* OpenROAD reads each timing model with the kit's cells and links it as one
  cell under a wrapper with the netlist's ports; every port reaches a pin of
  the model.
* KLayout reads each GDS: one top cell with the level's name, the abstract's
  extent, and no cell of the withdrawn 512x64 SRAM.
* Each stand-alone SDC is held against the project's SDC on the final
  netlist and parasitics, port by port: inputs agree within 0.002 ns, and no
  port reads more slack alone. Outputs read up to 0.173 ns less at the top's
  slow corner (0.097 ns at the engine's), the credit for the clock path that
  the reference register shares with the launching one, which a number
  cannot carry.
* Each timing model, timed alone under its stand-alone SDC's port budgets,
  agrees with the level's own timing on its netlist and parasitics within
  0.02 ns at every hit, track and APB port (engine: segment, hit and
  configuration ports) at every corner; the largest difference seen was
  0.012 ns (r33).
* Each timing model is held against the level's own sign-off timing: at no
  port of those groups may it read more than 0.02 ns more slack than the
  sign-off run's worst path from or to that port (sign-off's table lists one
  path for each endpoint, so the model may read less). At the top's slow
  corner the model is within -0.154 to +0.006 ns of sign-off at the
  inputs, and 0.245 to 0.263 ns below it at the hit-ready and track outputs
  (the common-path credit above); at the fast corner within -0.065 to
  +0.005 ns and 0.111 to 0.123 ns below (r33).

The tolerance of 0.02 ns stands for the timing model's table interpolation
and rounding; the model is never more than that above the block's own
timing.

.. include:: handoff_tables.rst

Outline and pins
----------------

The tables above (*generated*) give each level's outline and its pins by
edge, with their layers and the span of their centres along the edge. At the
top, the hit lanes enter on the west edge on Metal3, the track output leaves
on the east edge on Metal3, and the clocks, resets, test controls, APB and
scan ports stand on the north edge on Metal4. The south edge has no pins.
Every pin stands where release 1.3's abstract has it, with the same shape
and layer, and the flow holds it there (``make compare-release`` against
release 1.3 passes at both levels in r33).

Supply, routing layers and IR drop
----------------------------------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps across the whole block,
24 of each, 5 um wide, every 75.6 um. The chip's grid feeds both ends of
every strap, at the core's west (x = 10.08 um) and east (x = 6,819.36 um)
edges; the block's IR drop was measured from those 96 points, and they are
the feed points of its sign-off (``[power] sources`` in
``signoff/helix_finder.toml``).

The block's signals use Metal1 to TopMetal1 (the engines' Metal1 to Metal5),
and its supply TopMetal1 and TopMetal2. The abstract obstructs every layer
over the block, TopMetal2 included (one rectangle over the straps from x =
10.08 to 6,819.36 um), so the chip routes no wire across it; the chip's grid
joins the straps at their ends.

The block's static IR-drop limit is 3% of the supply for each rail, measured
from those feed points, shared as 1.5% for the top and 1.5% inside an engine.
Sign-off measured 0.87% in the top and 0.07% in the engine (run r33), so
the block drops at most 0.94% below the feed points. A chip budget
that counts the block for 1% of the supply leaves the rest to the chip's grid
up to the feed points; one that counts it for its full 3% holds with the
margin above.

Clocks
------

``clk_core`` (115 MHz, 8.695 ns) and ``pclk`` (40 MHz, 25 ns) enter on the
north edge. They are asynchronous to each other, and the block holds every
synchroniser it needs. The clock trees inside the block are built and
balanced; their insertion delay at each corner is in the table *Clock
insertion delay and reference arrival* above, as the timing models state it
(``min_clock_tree_path`` and ``max_clock_tree_path``). At the slow corner the
top's ``clk_core`` reaches its registers 1.89 to 3.19 ns after the pin,
``pclk`` 0.26 to 0.76 ns (r33).

Port budgets
------------

The interface's budgets count from the clock's arrival at the block's port
registers, not from the clock pin. The project's SDC takes that arrival at a
reference register whose latency lies nearest the mean of the registers;
the stand-alone SDC writes it as numbers for each corner (the same table,
*reference early / late*). The budgets, in the ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Left to the chip, from the reference arrival
   * - ``hit0_data``, ``hit0_valid``, ``hit1_data``, ``hit1_valid`` in
     - 3.045 ns (8.695 - 5.65)
     - 5.65 ns
   * - ``hit0_ready``, ``hit1_ready`` out
     - 3.045 ns
     - 5.65 ns
   * - ``trk_data``, ``trk_valid``, ``trk_sof`` out
     - 4.795 ns
     - 3.9 ns
   * - APB in and out (``pclk``)
     - 12.5 ns
     - 12.5 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - half a period
     - half a period
   * - ``rst_n``, ``presetn``
     - one ``clk_core`` period from the pin, without clock latency
     - asynchronous assertion; see Resets

For the budgets to hold, the chip's tree must deliver ``clk_core`` to the
block's pin earlier than to the chip's own flops at the lanes and the track
output by the block's reference arrival: 2.38 to 2.63 ns at the slow corner,
1.57 to 1.73 ns at the typical and 1.10 to 1.22 ns at the fast (r33). The
hit-ready flops sit at that mean, so balancing to the engines costs the lanes
nothing (DR-38). The hand-off SDC, the timing model and flat timing of the
block all carry it; a chip-level timer that reads the model with the chip's
own latency at the pin times the ports correctly.

In r33 the block's timing, flat with every engine's netlist and sign-off's
parasitics at each corner, is +0.518 ns of setup at the slow corner and
+0.130 ns of hold at the fast corner in ``func``, and +1.652 and +0.222 ns on
paths across an engine's edge; +1.675 ns of setup in ``shift``. The smallest
port slack under the project's constraints at sign-off is +0.413 ns of
setup at ``hit0_data[31]`` (slow corner), in run r33.

Sign-off's port budgets at the outputs are credited with the clock path that
the launching register shares with the reference register inside the block.
The chip's capturing flops share no clock path with the block beyond its pin,
so the stand-alone SDC takes no such credit (see Views). Under it the
outputs read 0.245 to 0.263 ns less than at sign-off at the slow corner
(r33). The inputs read as at sign-off.

Resets
------

``rst_n`` (``clk_core``) and ``presetn`` (``pclk``) are asynchronous, active
low, and may be asserted and released in any order; each is released through
its own two-stage synchroniser inside the block, and each engine releases
``rst_n`` through its own; the engines' ``rst_n`` pins are driven from the
top's ``rst_n`` pin, not from its synchronised reset. After a reset the block
is disabled until software sets ``CTRL.ENABLE``; what a reset of one domain
alone does is in "Resets of one domain alone" in
``doc/specification.rst``. In test mode both resets reach the flops straight
from the pins, bounded to one ``clk_core`` period (8.695 ns). Of it, the
top's distribution of ``rst_n`` to the engines' pins may take 3.944 ns, and
an engine's own test-mode reset paths behind its pin take up to 4.751 ns at
the slow corner. The hand-off's ``shift`` SDC carries the top's share.

Test
----

``test_mode`` bypasses the reset synchronisers, and ``scan_en`` selects the
scan input of every scan flop and opens every clock gate. Both must be low in
functional operation; the ``func`` SDC holds them low and the ``shift`` SDC
high. Scan shifts at 25 MHz (40 ns) on both clocks.

There are 56 chains (table *Scan chains* above, *generated*):
``scan_in[10 * e + c]`` to ``scan_out[10 * e + c]`` is chain c of engine
``u_eng<e>`` (ten chains of 644 or 645 flops an engine), chains 40 to 54 are
the top's ``clk_core`` chains (665 to 668 flops) and chain 55 its ``pclk``
chain (83 flops). No chain crosses a clock or an engine's edge, and no chain
ends on a synchroniser's first stage. ``make signoff`` shifts a pattern
through every chain of each level's final netlist (0 mismatches on 10 and 56
chains, r33). There is no compressor and no test-pattern set; the chip's test
generation treats the block as 56 scan chains behind its scan ports.

Spare cells
-----------

Both levels carry spare cells for a fix in the metal layers alone
(``doc/floorplan.rst``, section *Spare cells*). Each cluster holds two
``sg13g2_inv_1``, one ``sg13g2_buf_1`` and one ``sg13g2_buf_4``, two
``sg13g2_nand2_1`` and two ``sg13g2_nor2_1``, one each of ``sg13g2_and2_1``,
``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1`` and
``sg13g2_mux2_1``, and two ``sg13g2_sdfrbpq_1``, with four ``sg13g2_tielo``
that hold every input low. The flops are clocked by the level's ``clk_core``
tree and held in reset, and are in no scan chain. The engine's spares lie
inside each engine, so the top holds four copies of them, one in each
``u_engN``, with the same names under that instance.

An instance is named ``spare_xXXXXyYYYY_KIND_N``, with its cluster's lower
left corner in um in the level's own coordinates, so that a change script
finds the nearest spare of a kind from the name alone. A fix frees an input
by cutting its wire to the tie and routes the spare into the changed logic.
The placements and masters of the spares must not change in any later
step, and the spare-cell check (``make check-spares-LEVEL``) holds each one
to its insertion. ``make metal-eco`` rehearses such a fix on the engine.

The tables below (*generated*) come from ``doc/spare_tables.rst``, which
``make handoff`` writes from each level's final layout
(``scripts/spare_tables.py``).

.. include:: spare_tables.rst

Software
--------

After reset the block is disabled, and the column registers, the d-bin
offset and width, the chaining tolerances and the overlap window hold the
recommended setting for the chamber of 16 layers at radii 15,000 + 1,000 L
hit units, which finds every track of diameter 200,000 to 270,000 hit units
with up to two layers missing. For another chamber, software writes the
column coefficients and angle codes (the three registers of a column must
agree), the d-bin offset and width, the missing-layer limits, the chaining
tolerances and slope, the overlap window, the lane time-out and the frame
latency, then sets ``CTRL.ENABLE``. To change configuration later, software
clears ``CTRL.ENABLE``, waits until ``STATUS.BUSY`` is 0, writes, and enables
again.

Open items and their effect on the chip
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Effect on the chip
   * - Curling tracks and straight tracks above D = 330,000 are not found
       (DR-34, DR-39; ``make curl-check`` fails as listed)
     - the trigger does not see them; the system's acceptance must allow for
       it
   * - The timing models' outputs read the block 0.11 to 0.26 ns worse than
       sign-off (see Views)
     - pessimistic only: the chip may see less margin at the hit-ready and
       track outputs than the block has
   * - The kit's extra DRC rules passed on the engine's layout, the same
       in releases 1.3 to 1.5, and on the top's release 1.5 layout with the
       engines as black boxes, each in a run of its own
       (``runs/extra_drc.txt``). Density was not checked
     - the chip's DRC of the merged GDS checks density and the block's
       surroundings

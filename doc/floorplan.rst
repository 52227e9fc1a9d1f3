Floorplan, clocking and power
=============================

This chapter completes the specification with the physical plan of both
levels. The scripts under ``flow/`` find every object named here by query and
take their sizes from the figures below. Figures marked with a run come from
that run in ``runs/runs.csv``.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% on-chip variation
on cells and wires and 0.26 ns of setup uncertainty, against the 8.695 ns
period of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside
     - Derivation
   * - hit lane data and valid, pin to flop
     - 5.65 ns
     - 2.785 ns
     - 8.695 - 5.65 - 0.26, less the flop's setup
   * - ``hitN_ready``, flop to pin
     - 5.65 ns
     - 2.785 ns
     - the ready flop stands beside the west pins
   * - track output, flop to pin
     - 3.9 ns
     - 4.535 ns
     - output flops beside the east pins
   * - APB, pin to flop and flop to pin
     - 12.5 ns
     - 12.24 ns
     - on the 25 ns ``pclk``
   * - engine port, either side
     - 4.347 ns
     - 4.347 ns
     - every engine port and its partner in the top are registered within
       about 50 um of the pin, so each side has half the period
   * - hit-store read, macro clock to capture flop
     -
     - about 2.3 ns after the macro
     - clock-to-DOUT is 5.2 to 5.5 ns, plus 5% derate, leaving the bank mux,
       the channel wire and the capture flop's setup

The read path is the one that sets the engine's floorplan. Run p5 measured
+2.35 ns of slack on it at placement with the read cone fenced into its
channel.

Engine
------

The core is sized from the synthesized netlist that the floorplan reads. With
A_synth the area of its cells and its four hit-store macros,

    A_core = A_synth / 0.53

and the core's width is the square root of 1.4 A_core, snapped to the site
and row grid. Scan flops, the clock tree and repair come on top of the 53%,
so the placed and routed engine is denser than that. With four bin-relative
columns and the seven-bin window (RTL of commit bd10d40) A_synth is
1,052,059 um2: 679,337 um2 of cells and 372,722 um2 of macros (four macros
of 784.48 x 118.78 um). This gives a core of 1,667.04 x 1,190.70 um
(1,984,945 um2, 315 rows) and a starting utilisation of 53.0%. With the ring
margins of 10.08 um and 11.34 um the engine's die is 1,687.20 x 1,213.38 um
(2,047,215 um2), within the goal of 2,060,000 um2.

Releases 1.0 and 1.1 sized the core for 53% after scan, the tree and repair,
with a growth of 1.30 on the cells: 1,821.60 x 1,300.32 um, a starting
utilisation of 44.4%, and a die 19% larger than the present one (OL-1 in
``doc/design_review.rst``).

The floorplan check (``make ci-floorplan``) prints the starting utilisation
from the synthesized netlist and the placed core, and fails outside 52.5% to
54.0%, or when the placed engine fills more than 66% of its core. It fails
on release 1.1's outline at 44.4% and on an outline 5% narrower than this
one at 55.8% (``tests/test_check_floorplan.sh``). Cells and macros fill
60.1% of the placed engine's core as the floorplan check counts them, and
61.6% of the routed one in sign-off's placement figures, fill cells left
out.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - aspect ratio (width to height)
     - 1.4
   * - starting utilisation, synthesized cells and macros over the core
     - 53.0% (1,052,059 of 1,984,945 um2)
   * - signal layers
     - Metal1 to Metal5 (pins on Metal3 and Metal4)
   * - supply layers
     - Metal5 and TopMetal1, block supply pins on TopMetal1

All signal pins are on the north edge. ``hin_*`` take the west 4% to 40% of
the width, ``seg_*`` the east 60% to 96%, and configuration, events, clock,
reset and scan the middle. This puts the intake above the map in the
north-west and the segment FIFO above the line search in the north-east.
The pins are 3 um long, so that the engine's router lands on their inner end
and the top's on their outer end: with 0.72 um pins, the engine's wires onto
them stood in its abstract as obstructions within 0.1 um of where the top's
wires ended, and the top's router left 12 spacing faults on Metal4 at the
engines' pins.

The four hit-store macros are stacked in the south-west corner as two facing
pairs. From the south: ``u_hs_e0`` with its pins up, the even channel,
``u_hs_e1`` with its pins down, ``u_hs_o0`` back to back with it and pins up,
the odd channel and ``u_hs_o1`` with its pins down. Each channel is 21 rows
(79.4 um) high and holds that parity's bank mux and capture flops, which sit
between the two DOUT pins of their bit at the same x, with one row kept for
the hold cells of the SRAM inputs. The stack is 784.48 um wide and
642.6 um high:

    4 x 118.78 + 2 x 21 x 3.78 + halos = 642.6 um

The macros block Metal1 to Metal4, so the channels open sideways into the
logic east of the stack, where the store's control sits. Two stacked pairs
were chosen over two pairs side by side, which at the plan's 1,640 um width
would have left 70 um of logic beside them. At 53% the core east of the
stack is 883 um wide (1,037 um in release 1.1), and 548 um of rows run the
core's width above it.

The line search east of the stack has the densest wiring. At global route
of the final layout, 149 routing-grid edges are over the capacity that the
router keeps for signals, by 207 tracks in all, and each has tracks left
(42 edges and 80 tracks in release 1.1). Most lie in the line search around
x = 1,400 to 1,600 um and y = 700 um, just above the stack, and at the west
edge above the stack. Detailed routing ends with no violation, so the
placement density and the pin spreads of release 1.1 were kept.

Top
---

The four engines stand in a row along the south edge, ``u_eng0`` in the west
to ``u_eng3`` in the east, all in R0, with 20.16 um channels (30 um at most). The
die width is four engine dies, three channels and the margins. The spine runs
north of them across the die, and data flow west to east: the distributor at
the west end by the hit pins, each engine's hit FIFOs above that engine, and
the collector, the two segment memories side by side (833.28 um), chaining and
the track output above ``u_eng3`` by the east pins. The APB bridge and register
file sit by their pins on the north edge.

The spine's height is set by the cross-section of its east end, not by the
average utilisation: a segment memory (118.78 um) with its halos of 10 um, a
wiring band of 60 um for the hit and segment buses, and the logic rows of the
collector, chaining and the track output. Those units take 298,082 um2 of
synthesized cells; grown by 1.30 for scan, the tree and repair and placed at
55% over the engine's width of 1,687.20 um, they need 417.6 um of rows
(382.5 um over release 1.1's wider engine). The spine is 619.9 um high. The
core is four engine dies and three channels wide, 6,809.28 um, since the
engine pitch is 1,707.36 um on the site grid and each channel 20.16 um. It
is one engine die, a halo of 5 um and the spine high, rounded up to the row
grid, 1,840.86 um. The die is 6,829.44 x 1,863.54 um (12,726,935 um2),
within the goal of 12,900,000 um2.
Cells and macros fill 74.5% of the routed top's core (76.8% in release 1.1).

Every signal pin of the top stands where release 1.3's abstract has it, since
the chip's wiring to the pins is fixed: the hit lanes on the west edge and
the track output on the east edge on Metal3, beside the spine above the
engines, and the clocks, resets, APB, test controls and scan ports on the
north edge on Metal4, each engine's eight chains over the engine's own scan
pins. The floorplan places each of the 333 ports with its layer and shape
from ``flow/helix_finder/pin_places.tcl``, which ``make pin-places`` writes
from a release's abstract (``scripts/pin_places.py``), and stops on a port
that the table does not hold, a held place for no port, and a pin off its
shape or its edge. A new port needs a place written into the table. Each of
the top's own scan chains (40 to 55) starts at its placed input pin. ``make
compare-release`` holds each level's size, pins, core and macros to an
earlier release's. The engine's pins are placed by its floorplan's pin
groups; its layout has been the same since release 1.3.

Hit bus, credits and segments run about 6 mm and are pipelined. The hit bus
is registered at least every 1.5 mm: the distributor's bus registers
(bus[0]), three stage registers (bus[1] to bus[3]) and the loads of each, the
hit FIFOs of each engine and the track output's frame input, which takes
bus[3]. Left to the placer, a stage register stood up to 3,977 um from its
loads in release 1.1 (3,905 um on the first layout at 53%), since on a chain
of registers any position along the line gives the same wire length. Each
stage therefore stands in a band of its own, at the height of the hit FIFOs
(a quarter to 70% of the spine's region height), 1.1 to 1.25 mm apart from
the east end of ``u_eng0``'s span to the track output. The track output's
frame queue, the registers that take stage 3's close, stands in a band at
the west end of ``u_eng3``'s span, since the placer may put it anywhere in
the track output's region, up to 1.6 mm from stage 3:

.. list-table::
   :header-rows: 1

   * - Registers
     - Band, as shares of the engine's width
     - x, um
   * - distributor's bus and head registers, and the gates that drive stage 1
     - ``u_eng0`` 0.85 to 0.97
     - 1,444 to 1,647
   * - stage 1
     - ``u_eng1`` 0.60 to 0.65
     - 2,730 to 2,814
   * - stage 2
     - ``u_eng2`` 0.25 to 0.30
     - 3,847 to 3,931
   * - stage 3
     - ``u_eng2`` 0.91 to 0.97
     - 4,960 to 5,061
   * - track output's frame queue, which takes stage 3's close
     - ``u_eng3`` 0.00 to 0.06
     - 5,132 to 5,233

The floorplan check (``make check-floorplan-top``) follows the bits of each
stage register and of the distributor's bus registers through logic to the
registers that launch and capture them, and fails on any that lies over
1,500 um away (Manhattan), or on a banded cell outside its band. The longest
is 1,390 um in release 1.5 (1,412 um in release 1.4), from stage 1 to a head
register of the distributor, whose target masks reach stage 1 through logic.

Spare cells
-----------

Both levels carry clusters of unused cells, so that a fault found after the
base layers are made can be mended in the metal layers alone. The stage
``4_1_spares`` (``flow/common/spares.tcl``) inserts them after the first
global placement and the scan stitch, with the plan of each level in
``flow/LEVEL/spares.tcl``. Synthesis, the outline and the starting
utilisation are not changed by them.

Every cluster holds the same fifteen cells, chosen from the kinds that the
netlists use most and that a logic fix is most likely to need, at the drive
strength that the netlists use most:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Use in a fix
   * - ``sg13g2_inv_1``
     - 2
     - inversion, or an inverter pair as a repeater
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - repeater, or a stronger driver for a longer net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a missing term in a mask or a qualifier
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - the same without inversion
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a polarity or a compare bit
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a hold path for a spare flop
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register bit, the flop that the design uses everywhere

Four ``sg13g2_tielo`` cells in each cluster hold every input low, each tie
driving at most eight pins (the kit's fanout limit). A fix frees an input by
cutting its wire to the tie, which is a metal change. The gates and ties are
``dont_touch``, so that no repair sizes, buffers or removes them.

The spare flops are clocked from the level's ``clk_core`` tree, which
balances them with the flops around them, so that a fix needs no clock
wiring. Their reset, data, scan data and scan enable are tied low, so they
are held in reset with their output at 0 and draw only the clock's own
power. They are inserted after the stitch and stay outside the scan chains,
because a chain through them would have to be rewired by the same fix that
uses them. The flops carry no ``dont_touch``, which would stop the clock
tree builder, and their fixed placement keeps them in place.

A cluster is two rows tall and 39.36 um wide, with the flops and their tie
in the lower row and the gates and their three ties in the upper row. All
its cells are placed fixed, so that legalisation, the tree, repair and fill
move around them. The names give place and kind:
``spare_xXXXXyYYYY_KIND_N``, with the cluster's lower left corner in whole
um, the master's name without ``sg13g2_``, and a count within the cluster
(``spare_x0927y0601_buf_4_0``). The tie nets are
``spare_xXXXXyYYYY_tieN``.

Reach
~~~~~

The pitch of the clusters is set from the longest wire that the weakest
spare may drive at the slow corner without a buffer. ``scripts/spare_plan.py``
finds it for each kind from the slow Liberty file. The far-end transition,
the driver's own transition at the wire's load combined with ln 9 times the
wire's Elmore delay, must stay within the kit's limit of 2.507 ns less the
flow's repair margin of 25% (1.881 ns). The load must stay within the pin's
``max_capacitance`` less the margin of 15%. The wire has the flow's 2.07 ohm
and 0.173 fF per um, with the 12% more capacitance that sign-off's slow
corner reads, and one input pin of 5.3 fF at its end. The input transition
of the spare is taken at the same 1.881 ns.

.. list-table::
   :header-rows: 1

   * - Kind
     - Reach
     - Bound by
   * - ``sg13g2_xnor2_1``
     - 638 um
     - transition
   * - ``sg13g2_nor2_1``
     - 645 um
     - transition
   * - ``sg13g2_xor2_1``
     - 668 um
     - transition
   * - ``sg13g2_nand2_1``
     - 876 um
     - transition
   * - ``sg13g2_inv_1``
     - 1,215 um
     - transition
   * - the rest
     - 1,288 um or more
     - capacitance

The weakest kind is ``sg13g2_xnor2_1``. Half its reach, 319 um, leaves a
fix's wire room to run twice the straight distance around macros and
other wiring, and the plan rounds it down to a bound of 315 um on the
distance from any standard cell to the nearest spare of each kind. On a
grid of pitches p_x and p_y the farthest point from a cluster is
(p_x + p_y) / 2, so the pitches may add up to 630 um at most.

Grid and count
~~~~~~~~~~~~~~

The count is set at about 1.5% of each level's placed cells, 15 spares a
cluster. The grid is laid over the engine's core and over the top's spine
above the engines, no coarser than the plan's pitch. A grid point that falls
on a macro moves to the nearest pair of free rows, at least 15 um from any
macro, so that the rows beside the SRAM pins stay free for their buffers and
hold cells. In the engine this places clusters in both SRAM channels, below
each channel's kept row. A point that lands within half a pitch of a cluster
already placed is dropped.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spares and ties
     - Area
     - Share of the placed cells
   * - engine
     - 8 x 7, 208.4 x 170.1 um
     - 52
     - 780 and 208
     - 14,719 um2
     - 1.51%
   * - top
     - 18 x 3, 378.3 x 209.2 um
     - 54
     - 810 and 216
     - 15,285 um2
     - 1.61%

With the spares in, the floorplan check reads the placed engine at 60.9% of
its core (60.1% in release 1.2), under its bar of 66%, and the routed engine
holds 62.5%. The top's cells and macros fill 74.6% of its core once routed
(74.5%). The farthest standard cell from the nearest spare of any kind is
208.1 um away in the engine and 306.3 um in the top, both from an
``sg13g2_mux2_1`` (run r33; 307.3 um in the top of r29 and r32).

The spare-cell check (``make check-spares-LEVEL``, in ``make
project-checks``) lists each level's spares by kind and cluster, holds every
spare and tie to the place, master and orientation of its insertion, fails a
spare that is connected to anything but its ties and, for a flop, a net of
the ``clk_core`` tree (traced from the port through buffers, inverters,
delay cells and clock gates), and measures the farthest standard cell from
the nearest spare of each kind against the bound. ``tests/test_check_spares.sh``
shows it failing on a cluster deleted, a spare moved 30 um, a spare's output
joined to a net, a spare flop's clock pin on a clock net of its own, a kind
deleted, a layout cut off before its nets and a bound below the measured
distance. Up to commit 9ce6bf5 the check took any net marked as a clock for
a spare flop's clock pin; the trace was run afterwards on r29's layouts
(``runs/project_checks.txt``).

Metal-only change
~~~~~~~~~~~~~~~~~

``make metal-eco`` rehearses a fix on a copy of the engine's routed layout
(``flow/common/metal_eco.tcl``, stage ``13_metal_eco``). It takes the spare
``sg13g2_buf_4`` nearest the core's middle, finds a net within 100 um of it
whose driver has 2 ns of setup slack and whose loads have 0.3 ns of hold
slack, and wires the spare into that net as a repeater for the loads nearer
to it than to the driver. Only the touched nets are routed again: the net,
the repeater's new net and the tie net that the spare's input leaves. The
sign-off configuration ``signoff/quad_engine_metal_eco.toml`` holds the
result to the routed engine with ``[frozen]`` on the base layers, the pins
and the outline, and runs every other check of the engine. The rehearsal's
layout is never part of a release.

Clocking
--------

``clk_core`` enters on the north edge of both levels. In the engine the tree
is limited by the kit's fanout of 8. Each SRAM's clock pin is clocked no
later than the flops around it and up to about 1 ns earlier, which shortens
the read path and helps hold into the SRAM inputs (DR-10). Hold into the SRAMs
is up to 1.1 ns on A_DIN and 1.0 ns on A_ADDR in the slow table and is checked
at every corner, with the delay cells in each channel's kept row.

The top's tree drives the engines' clock pins and its own flops. The engines'
insertion delay, 1.14 to 1.99 ns at the slow corner over the range of input
transitions (``doc/handoff_tables.rst``), is taken from their timing views, and
the top's tree is balanced to it so that flops on both sides of an engine
port see the same clock (DR-17). Flat timing of the top with the engines'
netlists and parasitics checks the result. The top's tree buffers stand
outside the spine's regions, so some drive long wires into them: every
clock buffer or inverter whose output slew on the global routes exceeds
0.25 ns is then given the next drive strength, which keeps the port
registers within the 0.5 ns of their mean that the port budgets assume.

``pclk`` reaches only the APB bridge and its synchronisers. The two clocks are
asynchronous, and every crossing is bounded to one ``clk_core`` period.

Power
-----

The static IR-drop limit is 3% of the supply for each rail. The drops of the
two levels add, so each level has 1.5%. The drop is measured from the points
where the chip's grid feeds the level, not from every strap.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Fed from
   * - engine
     - Metal1 rails, Metal5 straps 2.2 um wide at a 75.6 um pitch, TopMetal1
       straps, and Metal5 straps 1.8 um wide at a 15 um pitch across the
       SRAMs' Metal4 supply pins
     - the top's TopMetal2 straps where they cross the engine's TopMetal1
       pins
   * - top
     - its own rails and straps, TopMetal2 across the die
     - the chip's grid on TopMetal2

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

The core is sized from the first synthesis. With A_cells the synthesized cell
area, A_sram the area of the four hit-store macros and a growth of 1.30 for
scan flops, the clock tree and repair,

    A_core = (1.30 A_cells + A_sram) / 0.53

and the core's width is the square root of 1.4 A_core, snapped to the site
and row grid. With four bin-relative columns and the seven-bin window (RTL of
commit bd10d40, run r17) A_cells is 679,337 um2 and A_sram 372,722 um2 (four
macros of 784.48 x 118.78 um), which gives a core of 1,821.60 x 1,300.32 um
and 53% utilisation once scan, the tree and repair have grown the cells. The
engine's die is 1,841.76 x 1,323.00 um. Three fixed columns (commit 5e0c873)
had given 1,539 x 1,099 um.

The requirement's starting utilisation of 53% is that of the netlist which
the floorplan reads. The synthesized netlist with its macros (1,052,059 um2)
fills 44.4% of this core, and the floorplan check prints that figure from the
synthesized netlist and the placed core (``make ci-floorplan``). The outline
is kept for this release, so the engine starts below the requirement's 53%
and reaches 50.5% after placement and 51.8% routed. A core sized for 53% at
the floorplan would be about 16% smaller.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - aspect ratio (width to height)
     - 1.4
   * - starting utilisation, synthesized cells and macros over the core
     - 44.4% (53% required, open)
   * - signal layers
     - Metal1 to Metal5 (pins on Metal3 and Metal4)
   * - supply layers
     - Metal5 and TopMetal1, block supply pins on TopMetal1

All signal pins are on the north edge. ``hin_*`` take the west 4% to 40% of
the width, ``seg_*`` the east 60% to 96%, and configuration, events, clock,
reset and scan the middle. This puts the intake above the map in the
north-west and the segment FIFO above the line search in the north-east.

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
would have left 70 um of logic beside them.

Top
---

The four engines stand in a row along the south edge, ``u_eng0`` in the west
to ``u_eng3`` in the east, all in R0, with 20 um channels (30 um at most). The
die width is four engine dies, three channels and the margins. The spine runs
north of them across the die, and data flow west to east: the distributor at
the west end by the hit pins, each engine's hit FIFOs above that engine, and
the collector, the two segment memories side by side (833.28 um), chaining and
the track output above ``u_eng3`` by the east pins. The APB bridge and register
file sit by their pins on the north edge.

The spine's height is set by the cross-section of its east end, not by the
average utilisation: a segment memory (118.78 um) with its halos, a wiring band
for the hit and segment buses, and the logic rows of the collector, chaining
and the track output. Run r17 gave 582.1 um, for a core of 7,427.52 x
1,912.68 um and a die of 7,447.68 x 1,935.36 um, with 76.8% of the core's
free area taken by cells.

Hit bus, credits and segments run about 6 mm and are pipelined, with a
register at least every 1.5 mm (one stage per engine width). Latency does not
matter there and throughput does.

Clocking
--------

``clk_core`` enters on the north edge of both levels. In the engine the tree
is limited by the kit's fanout of 8. Each SRAM's clock pin is clocked no
later than the flops around it and up to about 1 ns earlier, which shortens
the read path and helps hold into the SRAM inputs (DR-10). Hold into the SRAMs
is up to 1.1 ns on A_DIN and 1.0 ns on A_ADDR in the slow table and is checked
at every corner, with the delay cells in each channel's kept row.

The top's tree drives the engines' clock pins and its own flops. The engines'
insertion delay (1.5 to 2 ns expected) is taken from their timing views, and
the top's tree is balanced to it so that flops on both sides of an engine
port see the same clock (DR-17). Flat timing of the top with the engines'
netlists and parasitics checks the result.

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

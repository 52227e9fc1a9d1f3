Integration notes
=================

``helix_finder`` is delivered as a hard block for the trigger ASIC. It holds
four placed copies of the hardened ``quad_engine``, two segment memories and
the shared logic, and is placed as one macro at chip level.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make gds``
     - top cell ``helix_finder`` with the engines' GDS merged
   * - LEF abstract
     - ``make views``
     - pins and obstructions, supply pins on TopMetal2
   * - Liberty, slow, typical and fast
     - ``make views``
     - each corner written in a session of its own
   * - Netlist
     - ``make views``
     - final netlist with scan, ``quad_engine`` as a cell
   * - SPEF
     - ``make views``
     - extracted at each corner
   * - SDC
     - ``constraints/``
     - one file for each level and mode (``func``, ``shift``)

The engine's own abstract (``quad_engine`` LEF and Liberty) is used only inside
the top.

Clocks and resets
-----------------

``clk_core`` and ``pclk`` enter on the north edge. They are asynchronous to
each other, and the block contains every synchroniser it needs. The chip's
clock tree must deliver ``clk_core`` with the insertion delay the block's
Liberty states. The port budgets of the interface count from the mean clock
arrival at the block's port registers, which is 2.95 ns after the
``clk_core`` pin at the slow corner, 1.89 ns at the typical and 1.29 ns at
the fast corner in run r18, as sign-off times them. The
chip's tree must therefore deliver ``clk_core`` to the pin that much earlier
than to the link receivers' flops and the global trigger's input flops. The
ready flops of the hit lanes sit at that mean, so balancing the top's tree to
the engines costs their budget nothing (DR-38). ``rst_n`` and ``presetn`` are asynchronous, active low, and
may be asserted and released in any order. Each is synchronised inside the
block.

Test
----

``test_mode`` bypasses the reset synchronisers and ``scan_en`` selects scan
shift in every scan flop and the test enable of every clock gate. Both are low
in functional operation. Scan chains are listed in :doc:`interface`, at most
800 flops each, shifted at 25 MHz.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` straps on TopMetal2 across the
die. The chip's grid must feed them at the points given in the floorplan
chapter of the specification, because the block's IR-drop share (1.5% of the
supply) was measured from those points. The rest of the 3% budget belongs to
the chip's grid.

Software
--------

After reset the block is disabled, and the column registers, the d-bin
offset and width, the chaining tolerances and the overlap window hold the
recommended setting for the chamber of 16 layers at radii 15,000 + 1,000 L hit
units, which finds every track of diameter 200,000 to 270,000 hit units with
up to two layers missing. For another chamber, software writes the column
coefficients and angle codes (the three registers of a column must agree),
the d-bin offset and width, the missing-layer limits, the chaining tolerances
and slope, the overlap window, the lane time-out and the frame latency, then
sets ``CTRL.ENABLE``. To change configuration later, software clears
``CTRL.ENABLE``, waits until ``STATUS.BUSY`` is 0, writes, and enables again.

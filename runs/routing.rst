Clock tree, routing and sign-off of both levels
===============================================

Runs r1 to r9 of ``runs.csv`` took both levels from detailed placement to
GDS with the stages below, on the RTL of commits f7c5858 (r1 to r3) and 12ce4b0 (r4 on), both with
``N_COL`` = 3. The
engine's floorplan followed synthesis: 24,050 cells gave a core of
1,538.4 x 1,100.0 um (1,558.6 x 1,122.7 um die), against 1,573.0 x 1,122.7 um
with four columns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target (level L)
     - What it does
   * - clock tree
     - ``build/L/6_clock_tree.odb``
     - port buffers, tree of at most 8 sinks a buffer and 0.2 ns of skew, SRAM
       clock pins moved up the tree until they lead their registers, SDC read
       again with the tree built, repair of setup and hold at slow and fast
   * - shift repair
     - ``build/L/7_shift_repair.odb``
     - setup and hold under the shift constraints
   * - global route
     - ``build/L/8_global_route.odb``
     - capacity held back (Metal2 0.65, Metal3 0.5, above 0.15), engine diodes
       at the top, repair on the routes, diodes
   * - detailed route
     - ``build/L/9_detail_route.odb``
     - signals on Metal2 to Metal5 (engine) or TopMetal1 (top), then repair on
       extracted wires and rerouting of what it changed
   * - antenna
     - ``build/L/10_antenna.odb``
     - diodes and rerouting while nets break the ratios
   * - fill
     - ``build/L/final.odb``, ``final.def``, ``final.v``
     - plain fill cells, no decap
   * - GDS
     - ``build/L/final.gds``
     - cells and macros merged by KLayout from the kit's GDS
       (``scripts/def_to_gds.py``)

Top routing
-----------

The first top route (r2) stalled at about 380 markers for eight iterations,
375 of them same-net Metal1 spacing at the scan flops' SCD pins::

    violation type: Same Net
        srcs: net:g_port\[0\].u_port._0203_ net:
        bbox = (840.9700, 1161.9750) - (841.1150, 1162.1850) on Layer Metal1

339 of them lay on ``sg13g2_sdfrbpq_1`` cells, at the small square of the SCD
pin. Keeping the vias inside the Metal1 pins
(``-via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1``) routed the
top with no marker in 17 seconds (r3).

Sign-off of the first engine
----------------------------

The first full sign-off of the engine (layout of r1) passed 26 checks and
failed three::

    FAIL  electrical   12 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst u_store.u_hs_o1.u_macro/A_DIN[24] 0.7129 ns (at most 0.5952)
        fail port_buffers: 12 ports meet logic with no buffer or pad between: rst_n, scan_in[4], ...
    FAIL  drc          3 of 5 items passed
        fail rule/M1.e: 2 at (782.15, 451.51) in quad_engine, (783.12, 451.51) in quad_engine
        fail rule/NW.b1: 1 at (402.64, 452.43) in quad_engine
    FAIL  record       (no runs/signoff.csv yet)

Slack, clocks, routing, IR drop, LVS, antennas and the gate-level bench passed.
All six parts of the kit's extra rules ran clean on that layout (each reported
``Number of DRC errors for maximum rule set: 0``), in up to 29 minutes each.

The causes and fixes:

* Port buffers. No stage put a buffer at the ports. A stage now does so before
  the clock tree, and marks the port side of each buffer's net untouchable,
  since shift-mode repair had moved the reset bypass multiplexer back onto
  ``rst_n``. An output's old net is renamed, because the netlist writer gives a
  net the port's name; before that rename, the top's quick sign-off found 83
  loops and 83 nets with two drivers through the new buffers.
* SRAM input slew. Signoff reads about 20% more slew than the layout's own
  estimate on the nets that run along the odd channel to both odd banks. Repair
  keeps 25% of each slew and 15% of each capacitance limit in hand, and runs
  again on the extracted routes of the detailed-route stage.
* M1.e. A Metal1 wire ran 0.18 um from the top edge of ``u_hs_o0``, where the
  SRAM's wide Metal1 asks 0.22 um. Signals now start at Metal2, with Metal1 only
  inside the cells' pins.
* NW.b1. The row above ``u_hs_o0`` has its n-well at the bottom, 1.57 um of
  p-well from the SRAM's n-well, against 1.8 um. The macro halo went from 2.0 to
  2.5 um, which moves each row at an SRAM edge one row away.

Resets in test mode
-------------------

Flat timing of r3 failed in shift mode: in test mode ``rst_n`` reaches every
flop straight from its pin within one clk_core period (8.695 ns), and the path
to ``u_eng0`` took 10.92 ns. It spent 3.1 ns in the top's buffers and 4.9 ns
in a chain of ``sg13g2_buf_1`` cells inside the engine, which functional repair
had sized down, since the functional mode does not time that path::

    0.000    2.568 ^ rst_n (in)
    ...
    0.343    6.012 ^ u_eng0/u_reset_sync.u_bypass/X (sg13g2_mux2_1)
    ...
    0.419   10.919 ^ u_eng0/u_store.g_buf[0].g_bin[98].bin_count[2]$_DFF_PN0_/RESET_B
   -2.532   slack (VIOLATED)

The shift stage now repairs setup too, and the engine keeps 4 ns of the bound
for the top as setup slack on its shift paths. The engine's shift slack went
from +1.11 to +4.75 ns, and flat shift-mode setup from -2.532 to +0.279 ns (r5).

Hold at the ports of the top
----------------------------

Flat timing of r5 found hold at -0.092 ns on five paths from ``scan_in`` pins
into the spine's bus stages. Port budgets count from the mean clock arrival at
the registers, and flat timing includes the engines' registers in that mean,
which comes about 0.1 ns earlier than the top's own. The top's hold margin
went from 0.05 to 0.2 ns.

SRAM input slew
---------------

The engine's second sign-off (r6) left two pins over the slew limit, on a DIN
net of the even pair. Its driver stood at (105, 663) um, above the SRAM stack,
and the net ran round the stack's east end and back along the channel, 317 fF
in all. The layout read 0.40 ns at the pins where sign-off read 0.71 ns. SRAM
inputs whose driver stands more than 150 um from their pins now get a buffer
beside the pins, which legalisation puts in the channel's free row (144 in the
engine, 40 at the top). The engine then passed sign-off (r7).

Top views and antennas
----------------------

The make rules built only the engine's slow view before the top's stages, so
the top's fast-corner repair, and its sign-off, read typical and fast views
written from the placed engine with ideal clocks. Their ``clk_core`` pin
carried 2.4 pF, and the top's quick sign-off failed slew, capacitance and pulse
width on the engines' clock pins at those corners. Every corner's view is now a
prerequisite of the top's floorplan.

The engines' abstract carries no antenna figures. Diodes stand beside each
engine input and beside each gate that an engine output drives (520 in r8), and
in r9 also beside the engines' clock pins. One net in r8 broke the ratios
because the port net it sat on was kept from repair; antenna repair now frees
the kept port nets first.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_engine (r7)
     - helix_finder (r9)
   * - Die (um)
     - 1,558.56 x 1,122.66
     - 6,314.88 x 1,731.24
   * - Placed cells, cell area (um2), utilisation
     - 29,410, 525,880, 53.1%
     - 44,990, 963,679, 75.0%
   * - Router markers after detailed routing
     - 0
     - 0
   * - Setup WNS at slow, layout's extraction (ns)
     - +0.797
     - +0.775
   * - Hold at fast, layout's extraction (ns)
     - +0.115
     - +0.200

Sign-off figures are in ``runs/signoff_quad_engine.txt`` and
``runs/signoff_helix_finder.txt``, and the project's own checks in
``runs/project_checks.txt``.

Sign-off of both levels
-----------------------

The engine passed in full on the layout of r7 (28 checks, SIGNOFF PASS),
with the kit's main DRC rules clean, LVS clean, setup +0.717 ns at slow and
hold +0.088 ns at fast, 23.1 mW and 0.07% of static drop fed at its 280 and
315 crossings with the top's TopMetal2 straps. The top, on r9, passed 27
checks, levels among them, and failed two, now listed in ``signoff/pending``::

    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: clknet_leaf_0_clk_core on Metal4 at u_eng2/clk_core (ratio 226.31, at most 200.00)
    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.50608 ns (at most 0.5), u_chain.chain_count[52]$_DFFE_PN0P_/CLK at 3.027, mean 2.521
    SIGNOFF FAIL helix_finder (not signed off): 27 passed; failed: antenna, clocks; open: mutants

The top's setup slack is +0.647 ns at slow and hold +0.151 ns at fast, power
129 mW (92.6 mW of it in the engines), and static drop 0.78% fed only at both
ends of each TopMetal2 strap. That run was not repeated with the new pending
rows, so no OPEN verdict was seen for the top.

Clock balance across the hierarchy
----------------------------------

Flat timing of r9 at the slow corner puts the engines' ``clk_core`` pins at
0.88 to 0.92 ns, and the engines' own views give 1.13 to 1.63 ns of insertion
behind them, so the engines' registers see the clock at about 2.0 to 2.5 ns. The
top's port registers have a mean of 2.52 ns, and the top's registers as a whole
span 1.83 (the segment memories' clock pins) to 3.13 ns.

What is open
------------

* Both misses of r9 at the top, the antenna at ``u_eng2/clk_core`` and the
  port skew of ``u_chain.chain_count[52]``, were closed in runs r10a to r10e
  (``r10_top_antenna_skew.rst``). The first reading of the antenna miss above
  was wrong: the diode had been moved 355 um away by legalisation, out of the
  engine's fence.
* The kit's extra DRC rules were left out of both sign-off runs (as at a
  release). They ran clean on the engine's first routed layout only.

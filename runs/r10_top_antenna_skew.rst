Top antenna and port skew (r10)
===============================

Runs r10a to r10e of ``runs.csv`` took the top from its floorplan to GDS on the
netlist of r9 (RTL 12ce4b0), each with ``make THREADS=8 top``. The synthesized
netlists of both levels were held (``make -o`` on both ``synth.v``), because the
RTL in the working tree was being changed meanwhile. The engine's stages 4 to 6
ran again after the changes to the common scripts below and wrote databases
with the same SHA-256 as before, so its views and GDS were not rewritten. The
sign-off groups were run alone, each into a folder of its own:
``signoff run signoff/helix_finder.toml --only antenna`` (then ``clocks`` and
``timing``).

Antenna at the engines' pins
----------------------------

Sign-off failed ``clknet_leaf_0_clk_core`` at ``u_eng2/clk_core`` with a
cumulative Metal4 ratio of 226.31 against 200, where the router's own check had
counted no violation. The diode meant for that pin stood 355 um north of it in
the r9 DEF, beside the leaf buffer, and the net ran from the pin up Metal4 to
Metal5 before it reached either::

    - engine_diode_285 sg13g2_antennanp + PLACED ( 4067040 1489320 ) FS ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_8 + SOURCE TIMING + PLACED ( 4065600 1493100 ) N ;
      NEW Metal4 ( 4075285 1134720 ) ( * 1490400 )

``antenna_cells.tcl`` put each engine-input diode 5 um above its pin, in the
halo, and the diode belonged to no group. The spine's fenced regions start just
above the halo, so legalisation moved every such diode out of the fence, to
the free band north of it. In r9 every engine-input diode stood 355 to 377 um
from its pin. Only that clock net broke the rule, since the other inputs are
driven by port registers beside their pins, but every engine input net also
carried some 360 um of wire out to its diode.

Each diode is now created on the site nearest the pin it protects (the engine
pin, or the gate that an engine output drives) and joins the group of the
fence that holds that site, or the gate's own group. After legalisation the
stage prints the farthest diode and stops above ``diode_reach`` (40 um, a ratio
of 82 on the kit's smallest gate for 0.2 um wire, against 200). r10a stopped
there at a bound of 25 um, with a diode placed at its gate's origin rather than
at its pin::

    antenna cells: farthest diode 26.84 um from its pin (engine_diode_109 at g_port\[0\].u_port.beat\[21\]$_DFF_PN0_/D), at most 25.0

In r10e::

    antenna cells: farthest diode 25.77 um from its pin (engine_diode_1 at u_eng0/cfg_addr[0]), at most 40.0
    - engine_diode_285 sg13g2_antennanp + PLACED ( 4075200 1141560 ) FS ;

The site beside an engine pin lies about 10 um from it, beyond the 5 um halo,
and diodes of neighbouring configuration pins spread over a few rows.

Port skew of the chaining table
-------------------------------

``u_chain.chain_count[52]``, the last register of chain 46, drives
``scan_out[46]`` and so counts as a port register. It is clocked through the
state gate of chaining-table entry 10, a ``sg13g2_slgcp_1`` behind a
``sg13g2_buf_1`` leaf, with a tree of four inverters of its own below the gate
for its ten registers::

    0.250   10.712 ^ clkbuf_leaf_65_clk_core/X (sg13g2_buf_1)
    0.377   11.089 ^ u_chain.g_entry[10].u_state_gate.u_cell/GCLK (sg13g2_slgcp_1)
    ...
    0.010   11.571 ^ u_chain.chain_count[52]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

Its position did not matter: the ungated registers of ``u_chain`` were clocked
at 2.34 to 2.53 ns in r9, and its gated ones at 2.54 to 3.14 ns. Over the whole
top, ungated registers lay at 2.32 to 2.60 ns and gated ones at 2.30 to
3.14 ns. The scan stitch now starts and ends every chain of the top on a unit
whose clock passes no gate (``scan_ends_ungated``). The ungated unit nearest a
gated end takes its place, and the chain's pin follows it as before. In r10e
every chain of the top starts and ends on an ungated register, and chain 46
ends on ``g_port[3].u_port.beat[23]``.

Side effects and their fixes
----------------------------

The new chain ends moved the scan pins, and the tree builder then built a
different tree. In r10c it kept to buffers alone, which put the
port registers' mean at 2.931 ns against 2.521 in r9, and it left ``pclk`` with
no root buffer, so the pin drove 11 leaf buffers. Sign-off's timing group
failed::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk 11 (at most 8)
    fail recovery/shift/slow_1p08V_125C: -0.15761 ns (at least 0), rst_n to u_distributor.u_lane0.hq_word[0][27]$_DFFE_PN0P_/RESET_B; 16 of 3950 endpoints miss

The fixes, in r10d and r10e:

* The top's tree may use inverters again (``cts_buffers``). On the same
  placement this put the registers 0.31 ns earlier.
* A clock net that drives more than the fanout limit after the tree is built
  gets one buffer per group of its loads, by location. On the r10c tree this
  split ``pclk`` into two buffers; in r10d and r10e no net needed it.
* The test-mode reset bound still failed in r10d (-0.285 ns, 18 endpoints).
  Its paths ran 330 um east from ``rst_n`` to ``u_core_reset.u_bypass`` and
  back before turning west, about 4.6 mm of wire for 3.1 mm between pin and
  register, in r9 as in r10d. r9 met the bound by 0.22 ns only. The core
  reset's synchroniser and bypass now stand under ``rst_n``
  (``reset_syncs_under_pins``), and shift-mode setup at the slow corner rose to
  +1.564 ns.

Results
-------

Sign-off groups on r9 (full run) and r10e (groups alone):

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r10e
   * - antenna nets
     - 1 (226.31 on Metal4)
     - 0
   * - port skew, func, slow (ns)
     - 0.506
     - 0.216
   * - mean clock of the 164 port registers, slow (ns)
     - 2.521
     - 2.345
   * - clock skew (ns)
     - 0.840
     - 0.690
   * - setup slack, func, slow (ns)
     - +0.647
     - +1.045
   * - setup slack, shift, slow (ns)
     - +0.219
     - +1.564
   * - hold slack, fast (ns)
     - +0.151
     - +0.157
   * - flat timing, func setup and hold (ns)
     - +0.775, +0.115
     - +0.797, +0.115
   * - flat timing across the engine edge, setup and hold (ns)
     - +1.670, +0.214
     - +2.013, +0.213
   * - flat timing, shift setup (ns)
     - +0.212
     - +0.348
   * - placed cells, cell area (um2), utilisation
     - 44,990, 963,679, 75.0%
     - 44,442, 955,537, 74.9%

The r10e lines of sign-off::

    nets: 0 nets break an antenna rule
    port_skew/func/slow_1p08V_125C/clk_core: 0.21616 ns (at most 0.5), g_port[2].u_port.cfg_we$_DFF_PN0_/CLK at 2.128, mean 2.345; 0 of 164 port registers over
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed

The antenna and clocks groups each still fail one item, the pending row of the
miss they closed (``nothing fails under the pending row ...: remove the row``).
The project's checks on r10e passed: ``check_chains: 48 chains, 0 faults``,
``scan flush: 48 chains, longest 624 flops, 6593 bits compared, 0 mismatches``
and ``reset sim: 6 control outputs over 200 cycles, 0 unknown readings``.

Hit-lane ready timing
---------------------

Clock arrivals at the slow corner in func mode, without derates, from the
sign-off timing run's layout and parasitics, by ``scripts/clock_arrivals.tcl``
(in openroad, with ``ARRIVAL_RUN`` the sign-off output folder). Its arrivals at
registers equal sign-off's own. An engine's insertion is its slow view's
``max_clock_tree_path`` (``min_clock_tree_path`` in brackets) at the slew on its
``clk_core`` pin. The slacks are sign-off's output setup checks.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - r9
     - r10e
   * - ``u_distributor.u_lane0.pin_ready`` clock
     - 2.434
     - 2.216
   * - ``u_distributor.u_lane1.pin_ready`` clock
     - 2.443
     - 2.147
   * - mean of the port registers
     - 2.521
     - 2.345
   * - engines' ``clk_core`` pins
     - 0.968 to 1.020
     - 0.782 to 0.944
   * - engines' insertion from their views
     - 1.480 to 1.517 (1.230 to 1.267)
     - 1.488 to 1.495 (1.238 to 1.245)
   * - engines' registers, pin and insertion
     - 2.455 to 2.510
     - 2.270 to 2.439
   * - ``hit0_ready`` setup slack
     - +1.661
     - +1.688
   * - ``hit1_ready`` setup slack
     - +1.590
     - +1.711

Not checked
-----------

* Only the antenna, clocks and timing groups of sign-off ran on r10e. DRC,
  LVS, routing, power, IR drop and the rest were not run on this layout.
* The flow checks the diodes' distance once, after their legalisation. Hold
  repair later in the same stage puts buffers on some engine output nets, after
  which a diode stands beside the buffer's input rather than beside the gate
  it was placed for (25.3 um at most in r10e, 52 um in r10c). The router's own
  check covers those gates, and sign-off found no net.
* The stricter copy of the kit's antenna deck was not run on the GDS.
* The two pending rows closed here are still in ``signoff/pending``.

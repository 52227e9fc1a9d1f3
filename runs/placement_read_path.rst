Placement of both levels and the engine's read path
===================================================

Runs p1 to p5 of ``runs.csv`` took both levels from synthesis to detailed
placement at 8.695 ns, at the slow corner with 5% derates, 0.26 ns setup
uncertainty, scan flops and the RTL's clock gates. Clocks are ideal, so hold
figures are not yet meaningful. Each run is ``make RTL=build/snapshot/COMMIT/rtl``
on the committed RTL named in the table.

Cell views
----------

Run p1 used the kit's own technology and cell LEF and Liberty (release 0.1.4).
The sign-off reads the open flow's copy of the kit (release 0.1.3), and rejected
the placed DEF because the two technology LEFs name different via rules::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

From p2 on, the flow reads the technology and cell views that the sign-off
reads. The SRAM views still come from the kit's lists, which are identical for
the macros that both hold, and only the kit holds the 256x32 macro.

Read path
---------

In p2 the placer left the bank mux and capture flops outside the channels.
Only 36 cells stood in the even channel and 45 in the odd one, and the capture
flops sat at the channel mouths or beyond, against the plan, which puts each
bank-mux bit between the two DOUT pins of its bit.

The cells from each pair's DOUT pins to the first flops, and the flops that
steer the mux, were then fenced into their channel (an exclusive region, with
the hold-cell row outside it). In p3 repair's buffers on the select net were
not members, legalisation pushed them above the stack, and the select net
crossed 200 um of channel through five ``sg13g2_buf_1`` stages::

    -0.916  u_store.read_sel_odd  ->  u_store.read_odd[23]   (12 levels)

p4 added the buffers whose loads all lie in a fenced group to that group
before legalisation, but the scan swap recreated the flops outside their
group, which made it worse (-1.292 ns). p5 keeps the group across the swap:

.. list-table::
   :header-rows: 1

   * - Run
     - Engine WNS (ns)
     - Cells in the channels
     - Memory read slack (ns)
   * - p2
     - +0.764
     - 36, 45
     - not reported
   * - p5
     - +0.967
     - 110, 104
     - +2.352

The read path of p5 is 5.446 ns from the clock to ``A_DOUT[29]`` of
``u_hs_o1``, then an ``a22oi`` and an inverter of the bank mux, 0.28 ns in all,
into ``read_odd[12]``.

Worst paths of p5
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ns)
     - Logic levels
     - Startpoint
     - Endpoint
   * - quad_engine
     - +0.967
     - 47
     - ``u_map.g_bin_sum[10].sum[1]``
     - ``u_map.g_bin_div[11].g_step.g_carry.remainder[13]``
   * - quad_engine
     - +0.975
     - 32
     - ``u_search.history_layer[26]``
     - ``u_search.g_col[0].u_column.result_mask[0]``
   * - helix_finder
     - +1.577
     - 27
     - ``u_collector.g_queue[0].u_queue.rd_ptr[2]``
     - ``u_collector.sm_din[13]``
   * - helix_finder
     - +1.631
     - 32
     - ``u_distributor.u_lane1.in_word[42]``
     - ``u_distributor.u_lane1.index[10]``

Every path meets at placement, so no RTL change is asked for. The top is timed
with the engine's abstract, written from the placed engine with ideal clocks,
so its slack leaves out paths inside the engines.

Not checked
-----------

Clock tree, hold, routing, congestion after global routing and the fast corner
were not run. Worst hold at placement is -0.53 ns in the engine, mostly into
the SRAM inputs, which the hold rows in the channels are kept for.

Spine of the top
----------------

In p5 the placer gathered the spine's logic in the middle of the die, away
from the east end where the plan puts the collector, chaining and the track
output, and the engine FIFOs did not stand above their engines. Runs p6 to p8
kept groups of cells in regions over the engines, by instance path:

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Top WNS (ns)
   * - p5
     - none
     - +1.577
   * - p6
     - the whole spine, four regions
     - stopped: the other cells found no room (GPL-0301, 284%)
   * - p7
     - FIFOs over the west halves of their engines, an 80 um band free
     - -0.864, from ``g_bus_stage[3]`` to the FIFO of ``u_eng3``
   * - p8
     - each engine's full width, an 80 um band free
     - +0.786 (+1.060 on functional paths)

The worst paths of p8 run between the scan ports on the north edge and the
first or last flop of a chain, which the functional mode still times through
the scan data pins. The east-end block above ``u_eng3`` also holds each
engine's far-east pipe stages, which the RTL places by the collector.

An inclusive region was also tried in the engine's channels. It let 169 and 161
cells into them, the input registers among them, and gave +0.914 ns against
+0.967 ns with the exclusive fence, which stays.

Resets and scan ports at the top
--------------------------------

With the RTL of b7b1a60 the top missed by 0.48 ns on the recovery path from
``u_core_reset.stage2`` to ``g_bus_stage[2]``: 35 buffers of placement's
repair, mostly ``sg13g2_buf_1``, some driving 0.13 pF with 0.85 ns slews.
From p9 the synchronised resets, like ``scan_en``, are rebuilt before repair as
trees of ``sg13g2_buf_8`` by location, eight loads a net. The placer also keeps
repair's buffers out of the spine regions, so these now stop short of the
north edge by 40% of the spine's height, and the free share holds the register
file, the bridge, the bus stages and the buffers.

The functional mode times the scan data pins, because the cells' setup checks
on them carry no condition on the scan enable. Chains of the top that ran from
pins in the middle of the north edge to the far ends of the spine then missed
by up to 1.9 ns. The stitch now places each top chain's pins on the north edge
above its first and last flop.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ns)
     - Worst path
   * - p9 before the reset trees
     - -0.480
     - ``u_core_reset.stage2`` to ``g_bus_stage[2].u_stage.stage[0][82]``, recovery
   * - p9 with pins in the middle
     - -1.888
     - ``scan_in[45]`` to ``u_distributor.window[4]``
   * - p9
     - +0.210
     - ``g_port[0].g_far_east.u_beat_credit_pipe.stage[2]`` to ``g_port[0].u_port.seg_ready``

The worst path of p9 is the segment credit's return to the FIFO of
``u_eng0``: the last of three pipe stages over about 4.8 mm, then 12 levels of
credit logic into ``seg_ready``. A further pipe stage, or the credit count
taken from a register beside the port, would give it room.

Interface
=========

This page gives what is seen at the ports and registers of both levels. Word
formats and the behaviour behind them are in :doc:`specification`. All
``clk_core`` ports are sampled and driven on the rising edge. A valid/ready
transfer takes place at an edge where both are high.

Top ports (``helix_finder``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``hit0_data``, ``hit1_data``
     - in
     - 48
     - clk_core
     - west
     - hit word
   * - ``hit0_valid``, ``hit1_valid``
     - in
     - 1
     - clk_core
     - west
     - hit word valid
   * - ``hit0_ready``, ``hit1_ready``
     - out
     - 1
     - clk_core
     - west
     - lane accepts a word; driven from a flop
   * - ``trk_data``
     - out
     - 32
     - clk_core
     - east
     - header, track or null word
   * - ``trk_valid``
     - out
     - 1
     - clk_core
     - east
     - frame word valid
   * - ``trk_sof``
     - out
     - 1
     - clk_core
     - east
     - frame header
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - north
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     - access end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - north
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56
     - clk_core, pclk
     - north
     - scan chains

Hit word (``hitN_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - x, signed
   * - 31:16
     - y, signed
   * - 35:32
     - layer, 0 to 15
   * - 46:36
     - slice tag
   * - 47
     - marker: the word carries no hit, only its tag

Scan chain ``scan_in[10 * e + c]`` to ``scan_out[10 * e + c]`` is chain c of
engine ``u_eng<e>``. Chains 40 to 54 are the top's ``clk_core`` chains and
chain 55 its ``pclk`` chain. An engine needs ten chains of at most 800 flops,
since it holds about 6,450 flops.

Port budgets in ``func``, from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``hit*``
     - 0, 5.65 ns
     - 0, 5.65 ns
   * - ``trk_*``
     -
     - 0, 3.9 ns
   * - ``apb_*``
     - 0, 12.5 ns on ``pclk``
     - 0, 12.5 ns on ``pclk``

Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF. ``rst_n``,
``presetn``, ``scan_en`` and ``test_mode`` are asynchronous or static in
``func``. In ``shift`` the scan ports have half the 40 ns period on each side.

Hit lanes
---------

Each lane transfers a word at every edge where ``hitN_valid`` and
``hitN_ready`` are both high. The edge is the word's accepting edge.

Slice tags are compared modulo 2048. Tag a is newer than tag b when
(a - b) mod 2048 lies in 1 to 1023, and older when it lies in 1024 to 2047,
so that two tags 1024 apart are each older than the other. The
block keeps at most one open slice, of tag E. A word, hit or marker, is stale
when a slice is open and its tag is older than E. A slice is open from the
first word after reset or after ``CTRL.ENABLE`` is set, and again right after
every close that the disable does not force, since such a close always
leaves a held word. While no slice is open, the first word accepted sets E.
When both lanes offer one at the same edge, the older tag sets E, lane 0's
when the tags are equal or 1024 apart. Words are then taken in acceptance order on each lane:

.. list-table::
   :header-rows: 1

   * - Lane state
     - Word
     - Action
   * - Open
     - tag E, hit
     - forwarded to its engines
   * - Open
     - tag E, marker
     - discarded
   * - Open
     - stale
     - dropped and counted in ``CNT_STALE``, the lane stays Open
   * - Open
     - tag newer than E
     - the lane has ended E; the word is held and the lane is Ended
   * - Ended
     - any
     - held behind the ending word

A stale word never opens, ends or joins a slice. A lane that resumes after a
time-out with words of a slice that has already closed therefore loses those
words and nothing else, however many slices it missed.

Let e1 be the accepting edge of the first lane's ending word of E and e2 that
of the second lane's. Slice E closes at the close edge c, the first edge that
satisfies all of:

* c >= c_prev + ``SLICE_MIN`` (``SLICE_MIN`` = 560, c_prev the previous close
  edge; no bound for the first close after reset),
* c >= e2, or ``LANE_TIMEOUT`` is not 0 and c >= e1 + ``LANE_TIMEOUT``.

The frame of the slice carries the lane-missing flag when e2 > c, and the
short flag when the second condition held at some edge before
c_prev + ``SLICE_MIN``. A word accepted at edge c itself is taken before the
close. Clearing ``CTRL.ENABLE`` forces the second condition from
the edge at which the write takes effect in ``clk_core``. The close that
follows drops every held word (counted in ``CNT_STALE``) and leaves both lanes
Open with no slice open. Setting ``CTRL.ENABLE`` again before that close ends
the forced condition.

After a close, the next E is the older of the two lanes' first held tags
(lane 0's when they are equal or 1024 apart, or when only lane 0 holds a
word), else none. The held words are then taken again, the ending word at
edge c and the word held behind it at edge c + 1. A held word older than the
new E is stale, and one newer ends the new slice for its lane, so that both
stay held until the next close. The lane's time-out then counts from edge c,
whichever of the two words ends the slice.

After an ending word accepted at edge a, a lane accepts at most one more word
(at edge a + 1) before the close, and ``hitN_ready`` is low from then until
the close. ``hitN_ready`` is also low during ``rst_n``, while the block is
disabled, and while the lane's engine FIFOs lack room (see below). When both lanes end a
slice at the same edge, at least ``SLICE_MIN`` after the previous close,
neither lane loses a cycle.

Order into the engines
----------------------

Each engine receives the hits that go to it, home or overlap copy, of one
slice, then that slice's close, then the hits of the next slice. Within a
slice, hits are ordered by the edge at which they were taken, and of two hits
taken at the same edge, lane 0's goes first. A word is taken at its accepting
edge unless it is held. Held words are taken at c and c + 1 as above. The
close of a slice follows every hit of that slice from both lanes, including a
hit that a lane with no held word accepts at c itself. Stale words and markers
are never sent to an engine. An engine stores the first four hits of a bin in
this order and drops the others.

.. _room-in-engine-fifos:

Room in the engine FIFOs
------------------------

The distributor keeps a count F(e, l) of free entries in the FIFO of lane l
ahead of engine e. After a core reset F is the FIFO depth D_e, which is 9, 11,
13 and 15 for engines 0 to 3. Edges below are those at which ports are
sampled, as for the accepting edge, and F at edge k is the count that the
distributor holds just before edge k.

A hit of lane l taken at edge t takes one entry in that lane's FIFO of every
engine that it goes to, home or overlap copy, and F(e, l) is one lower from
edge t + 3 on. Engine e returns the entries of both its FIFOs one an edge, in
its order of hits. An entry returns to F at edge t + 2e + 5 when the engine
takes it at once, and otherwise one edge after the entry ahead of it in that
order, so for the n-th entry of engine e since it was last empty

    r_n = max(t_n + 2e + 5, r_(n-1) + 1).

A close also takes an entry in every FIFO, as a close-only entry or on a hit.

``hitN_ready`` is high at edge k + 1 only if, for every engine e, F(e, N) at
edge k is at least 4, or at least 5 when a hit of lane N taken at edge k - 2
goes to engine e. Four entries cover the three words that ready may still let
in and one close.

Track output
------------

For the slice closed at edge c, the outputs change to the frame header at
edge c + ``OUT_LAT`` (with ``trk_valid`` and ``trk_sof`` high) and to track
slot i, 0 to 15, at edge c + ``OUT_LAT`` + 1 + i (with ``trk_valid`` high and
``trk_sof`` low). Between frames ``trk_valid``, ``trk_sof`` and ``trk_data``
are 0. ``OUT_LAT`` values below 6 act as 6. Tracks fill the slots from slot 0
in chain order, and empty slots
carry the null word 0. The tracks and flags of a frame are those that the
specification gives for the hits forwarded in that slice.

.. list-table:: Header word (``trk_data`` with ``trk_sof``)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - slice tag
   * - 15:11
     - track count, 0 to 16
   * - 16
     - segment drop: an engine dropped segments or a list overflowed
   * - 17
     - chain overflow
   * - 18
     - late
   * - 19
     - lane missing (time-out close)
   * - 20
     - short (held for ``SLICE_MIN``)
   * - 21
     - bin full: an engine dropped hits of this slice for a full bin
   * - 31:22
     - 0

.. list-table:: Track word
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - global angle G of the chain's first segment, in quarter-bins
   * - 13:11
     - pair J of the chain's first segment
   * - 17:14
     - engine mask
   * - 22:18
     - segment count, up to 31
   * - 23
     - bend sign, 1 for negative
   * - 25:24
     - engine of the first segment
   * - 30:26
     - 0
   * - 31
     - 1

Engine ports (``quad_engine``)
------------------------------

All engine pins are on the north edge. Every port is registered within about
50 um of its pin in the engine, and so is its partner in the top. Each side
has just under half the period, 4.347 ns, as its budget.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - clock and raw reset from the top's pins
   * - ``hin_data``
     - in
     - 52
     - local hit word
   * - ``hin_valid``
     - in
     - 1
     - word valid
   * - ``hin_ready``
     - out
     - 1
     - engine accepts a word; driven from a flop
   * - ``seg_data``
     - out
     - 29
     - engine segment, or the end-beat flag in bit 0
   * - ``seg_valid``, ``seg_last``
     - out
     - 1
     - beat valid and end-of-slice beat
   * - ``seg_ready``
     - in
     - 1
     - top accepts a beat
   * - ``cfg_we``
     - in
     - 1
     - configuration write strobe, one cycle
   * - ``cfg_addr``
     - in
     - 5
     - configuration address
   * - ``cfg_wdata``
     - in
     - 16
     - configuration data
   * - ``stat_range_drop``
     - out
     - 1
     - pulse: a hit was dropped as out of range
   * - ``stat_bin_full``
     - out
     - 1
     - pulse: a hit was dropped for a full bin
   * - ``stat_seg_drop``
     - out
     - 1
     - pulse: a segment was dropped at the full segment FIFO
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - scan chains

Local hit word (``hin_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - local x, signed
   * - 33:17
     - local y, signed
   * - 37:34
     - layer
   * - 49:38
     - hit id
   * - 50
     - hit: the word carries a hit
   * - 51
     - close: the open slice closes before this word's hit

A word with close set and hit clear is a close-only word. A word with both set
closes the slice, and its hit belongs to the next slice. A word with neither
set is never sent.

.. list-table:: Engine segment (``seg_data`` with ``seg_last`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - window bin b
   * - 9:7
     - column k
   * - 12:10
     - pair j (the lower d-bin of the pair)
   * - 28:13
     - layer mask

The end-of-slice beat has ``seg_valid`` and ``seg_last`` high, ``seg_data[0]``
set when the engine dropped segments of the slice and ``seg_data[1]`` set when
it dropped hits of the slice for a full bin. Its other bits are 0. Every slice
gives exactly one end beat, after its last segment.

A close word is admitted into the engine at edge a only if a + 17 >= s + 524,
where s is the edge at which the previous close reached the write stage.
Until then ``hin_ready`` is low.

Engine configuration (``cfg_addr``):

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Register
     - Reset
   * - 0 to 5
     - 9:0
     - C_k, signed, k = address
     - 55, 36, 55, 36
   * - 8 to 13
     - 9:0
     - S_k, signed, k = address - 8
     - 508, 510, -508, -510
   * - 16
     - 15:0
     - D_OFF
     - 531
   * - 17
     - 3:0
     - D_SHIFT
     - 13
   * - 18
     - 4:0
     - MISS_MAX
     - 2
   * - 19
     - 3:0
     - MISS_HALF
     - 2

Writes to other addresses, and to columns at or above ``N_COL``, are ignored.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Configuration registers (marked
cfg) can be written only while ``CTRL.ENABLE`` is 0. Unused bits read 0 and
are ignored on write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE, [1] CLEAR
     - 0
     - ENABLE opens the lanes. Writing CLEAR as 1 clears every counter. CLEAR
       reads 0.
   * - 0x004
     - STATUS
     - RO
     - [0] ENABLED, [1] BUSY
     - 0
     - BUSY is high while a lane holds part of a slice, a slice is in an
       engine, a list is being chained or a frame is pending.
   * - 0x008
     - ID
     - RO
     - [7:0] N_COL, [31:16] 0x4846
     - 0x4846_0004
     - block identity and column count
   * - 0x010
     - OUT_LAT
     - RW cfg
     - [10:0]
     - 1100
     - frame delay after the close, in cycles
   * - 0x014
     - LANE_TIMEOUT
     - RW cfg
     - [15:0]
     - 4096
     - lane time-out in cycles, 0 for none
   * - 0x018
     - OVL_WIN
     - RW cfg
     - [4:0]
     - 19
     - overlap window in 1/256 of the larger coordinate. A value above 19 is
       stored as 19.
   * - 0x01C
     - CHAIN_TOL
     - RW cfg
     - [7:0] TOL_ANG, [15:8] TOL_D, [21:16] SLOPE
     - 0x16_7020
     - chaining tolerances: angle in quarter-bins, d-bin in 1/64 of a d-bin,
       slope in 1/64 of a d-bin a quarter-bin, all three unsigned
       (TOL_ANG 32, TOL_D 112, SLOPE 22)
   * - 0x020
     - D_OFF
     - RW cfg
     - [15:0]
     - 531
     - d-bin offset, signed, in units of 64 of rho
   * - 0x024
     - D_SHIFT
     - RW cfg
     - [3:0]
     - 13
     - d-bin width, 2^D_SHIFT
   * - 0x028
     - MISS_MAX
     - RW cfg
     - [4:0]
     - 2
     - layers that may be missing in all
   * - 0x02C
     - MISS_HALF
     - RW cfg
     - [3:0]
     - 2
     - layers that may be missing in each half
   * - 0x040 + 8k
     - COL_CS(k)
     - RW cfg
     - [9:0] C_k, [25:16] S_k
     - see below
     - column coefficients, signed, k < N_COL
   * - 0x044 + 8k
     - COL_ANG(k)
     - RW cfg
     - [10:0] A_k
     - see below
     - column angle, signed, in quarter-bins (1792 a turn); its sign is the
       column's bend sign
   * - 0x080
     - CNT_HITS
     - RO
     - [31:0]
     - 0
     - hit words accepted on both lanes, markers not counted, stale hits
       counted
   * - 0x084
     - CNT_SLICES
     - RO
     - [31:0]
     - 0
     - slices closed
   * - 0x088
     - CNT_RANGE_DROP
     - RO
     - [31:0]
     - 0
     - hits dropped in the engines as out of range
   * - 0x08C
     - CNT_BIN_FULL
     - RO
     - [31:0]
     - 0
     - hits dropped in the engines for a full bin
   * - 0x090
     - CNT_SEG
     - RO
     - [31:0]
     - 0
     - segments written to the segment memory
   * - 0x094
     - CNT_SEG_DROP
     - RO
     - [31:0]
     - 0
     - segments dropped in the engines or at a full list
   * - 0x098
     - CNT_CHAIN_OVF
     - RO
     - [31:0]
     - 0
     - segments lost for want of a free chain
   * - 0x09C
     - CNT_LATE
     - RO
     - [31:0]
     - 0
     - frames sent late
   * - 0x0A0
     - CNT_TIMEOUT
     - RO
     - [31:0]
     - 0
     - slices closed with the lane-missing flag, by the time-out or by
       clearing ENABLE
   * - 0x0A4
     - CNT_SHORT
     - RO
     - [31:0]
     - 0
     - slices held for ``SLICE_MIN``
   * - 0x0A8
     - CNT_STALE
     - RO
     - [31:0]
     - 0
     - stale words dropped, hits and markers, and held words dropped when
       the block is disabled
   * - 0x0AC
     - CNT_TRACKS
     - RO
     - [31:0]
     - 0
     - tracks sent

Counters saturate at 0xFFFF_FFFF. Counters follow the events behind them by
at most four ``clk_core`` cycles, and ``STATUS.BUSY`` by at most five.

The column registers reset to the recommended setting of the specification's
Line search, and the engines' own copies reset to the same values:

.. list-table::
   :header-rows: 1

   * - k
     - COL_ANG(k)
     - C_k
     - S_k
   * - 0
     - 417
     - 55
     - 508
   * - 1
     - 428
     - 36
     - 510
   * - 2
     - -417 (0x65F)
     - 55
     - -508
   * - 3
     - -428 (0x654)
     - 36
     - -510

An access ends with ``apb_pslverr`` high, and has no effect, when its address
is not in the table (including COL registers at or above ``N_COL``), when it
writes a read-only register, when it writes a configuration register while
``CTRL.ENABLE`` or ``STATUS.BUSY`` is 1, or when the core is in reset. Around
the end of a core reset the outcome depends on the synchroniser: an access
whose access phase starts at or before the first ``pclk`` edge after ``rst_n``
rises ends with ``apb_pslverr``, one that starts at the fourth edge or later
completes normally, and one in between may end either way, with no effect if
it ends with ``apb_pslverr``. An access in the first ``pclk`` cycle after
``presetn`` rises completes normally, unless the rule for ``rst_n`` above ends
it with ``apb_pslverr``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter's event and CTRL.CLEAR in the same cycle
     - The counter reads 0 afterwards. The event is not counted.
   * - Several engines report the same event, or both lanes accept a hit, in
       one cycle
     - The counter rises by their number in one step.
   * - Write of ENABLE = 1 and a word offered on a lane
     - The lane accepts words from the cycle after the write takes effect
       in ``clk_core``.
   * - Write of ENABLE = 0 while lanes carry traffic
     - Both lanes stop accepting from the cycle after the write takes
       effect. The open slice closes as by a time-out, that close drops the
       held words, and closed slices are finished and their frames sent. If
       ENABLE is set again before that close, the slice stays open with its
       held words.
   * - Both lanes end a slice at the same edge
     - The slice closes at that edge, subject to ``SLICE_MIN``. Neither lane
       loses a cycle.
   * - One lane ends a slice while the other is in reset or has sent nothing
     - The slice closes only by the time-out.
   * - A hit from each lane for one engine in the same cycle
     - Both are kept, lane 0's first into the engine (see Order into the
       engines).
   * - More than four hits for one bin in a slice
     - The first four in the engine's order are stored and the others are
       dropped. The frame carries the bin-full flag.
   * - Segments from several engines in the same cycle
     - All are kept, in round-robin order. Each engine's list order is its
       own emission order.
   * - ``presetn`` during a write
     - The write takes effect fully or not at all.
   * - A segment FIFO fills in a segment flood
     - Which segments are dropped depends on the collector's phase and is
       free. The frame carries the segment-drop flag.
   * - Chaining reads a list while the collector writes to the same macro
     - The read goes first and the collector waits.

Helix finder specification
==========================

The helix finder is the conformal-mapping track finder of the drift-chamber
level-one trigger ASIC. It takes drift-chamber hits on two lanes, maps each hit
into conformal space, where a circle through the beam axis becomes a straight
line, searches the mapped hits for line segments in each quadrant, joins the
segments of one circle across quadrants and sends one frame of tracks per time
slice to the global trigger. It is built for IHP SG13G2 at 115 MHz and sustains
two hits per cycle.

The design has two levels. ``quad_engine`` is the quadrant engine, hardened once
and placed four times (``u_eng0`` to ``u_eng3`` for quadrants 0 to 3).
``helix_finder`` is the top, which holds the distributor, the segment
collector and segment memory, chaining, the track output and the APB register
file. Ports and registers are listed in :doc:`interface`, and the floorplan,
clocking and power plan in :doc:`floorplan`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func``
     - ``shift``
   * - ``clk_core``
     - both
     - 8.695 ns (115.01 MHz)
     - 40 ns
   * - ``pclk``
     - top
     - 25 ns, asynchronous to ``clk_core``
     - 40 ns

8.695 ns is used rather than 8.696 ns because the latter is just below
115 MHz. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in every
mode. ``shift`` is the scan shift mode, with ``scan_en`` and ``test_mode`` high.

``rst_n`` resets the ``clk_core`` logic and ``presetn`` the ``pclk`` logic.
Both are active low, asserted asynchronously and released through a two-stage
synchroniser in their own domain. Each level synchronises its own copy of
``rst_n``, so the engines' ports are driven from the top's ``rst_n`` pin and
not from the top's synchronised reset. In test mode (``test_mode`` high) every
synchroniser is bypassed and the reset comes straight from its port.

Data flow
---------

Each lane delivers one 48-bit hit word a cycle on a valid/ready handshake. The
distributor assigns each hit to the quadrant that contains it and, near a
quadrant boundary, also to the neighbouring quadrant. It sends the hit, rotated
into the target engine's frame, over a pipelined hit bus to a FIFO above each
engine. Each engine maps its hits, stores them by azimuth bin for the current
time slice and, once the slice is closed, searches the stored slice for line
segments. Segments go back to the top, where the collector writes them into the
segment memory of their slice. Chaining then joins segments that lie on one
line in conformal space, whichever quadrant found them, and the track output
sends the tracks in a frame at a fixed delay after the slice closed.

Time slices
-----------

A hit word carries its slice tag. Each lane sends its words in slice order and
ends a slice with its first word of another tag. That word is either a hit of
the next slice or, when the lane has no hit to send, a marker word. The lane
protocol, the close rule and the frame timing are defined at the ports in
:doc:`interface`. This section gives their reasons and their effect inside the
block.

The block has at most one open slice. Its tag is set by the first word
accepted while no slice is open, and the slice is closed when both lanes have
ended it or by the lane time-out. A lane that has ended the slice holds its
ending word, and at most one word accepted after it, until the close. Holding
the early lane keeps its next slice out of the engines, so slices are never
mixed (DR-02). One tag for the block, rather than one for each lane, keeps
lanes that resume after a time-out, or that start with different tags after
reset, from feeding two slices at once.

Tags are compared modulo 2048, and a word whose tag is older than the open
slice is stale. Every close that the disable does not force leaves a held
word, so a slice is open again at once. A stale word is dropped and counted,
and it never ends or opens a slice. A lane that was silent through one or more
time-out closes and then resumes with its old hits therefore loses exactly
those hits (DR-35). After a close the next slice is the older of the two
lanes' held tags, so a lane that skipped a slice cannot make the other lane's
words of that slice stale.

Closes are at least ``SLICE_MIN`` = 560 cycles apart. The engines search a
slice in 520 cycles, and the 40 cycles left cover the difference in FIFO delay
between two closes (see Hit store). A slice whose lanes end it sooner is held
open, with its lanes held, and its frame carries the short flag.

At the close the distributor releases the held words and sends a close to
every engine, as a flag on the next word for that engine or as a close-only
entry where the engine gets no word. Every hit forwarded before the close
belongs to the closed slice. The held words belong to later slices.

``hitN_ready`` comes from a flop beside the west pins and is decided only by
registered state there: the lane's own state, the other lane's state and the
credits of the engine FIFOs. When both lanes end a slice at the same edge and
``SLICE_MIN`` has passed, neither lane loses a cycle. With slices
``SLICE_MIN`` apart, both lanes ending together and hits spread in azimuth,
both lanes are therefore accepted on every cycle (2000 hits per 1,000
cycles). A lane that ends a slice before the other loses the cycles until the
close.

Disabling the block closes the open slice (see Configuration and enable).

Distributor
-----------

Quadrant q of a hit (x, y) is chosen by half-open sign tests, so that a hit on
an axis belongs to exactly one quadrant:

.. list-table::
   :header-rows: 1

   * - q
     - Condition
     - Local x
     - Local y
   * - 0
     - x > 0 and y >= 0, or x = y = 0
     - x
     - y
   * - 1
     - x <= 0 and y > 0
     - y
     - -x
   * - 2
     - x < 0 and y <= 0
     - -x
     - -y
   * - 3
     - x >= 0 and y < 0
     - -y
     - x

Local coordinates are 17-bit signed, so -(-32768) is exact. The same rotation
for engine q is applied to every hit that goes to engine q, home or overlap.

In the home engine's local frame (lx, ly), the hit is also copied to engine
(q - 1) mod 4 when ly < (``OVL_WIN`` * lx) >> 8, and to engine (q + 1) mod 4
when lx < (``OVL_WIN`` * ly) >> 8. ``OVL_WIN`` is at most ``OVL_MAX`` = 19. At
19, a copy lies less than 1/13 of the larger coordinate from the axis, so it
lands in the first or last eight bins of the receiving engine (see Azimuth
bin). The hit id is the lane number in bit 11 and the hit's index among that
lane's hits in the slice in bits 10:0 (modulo 2048).

Conformal map
-------------

The engine maps each hit of local coordinates (lx, ly) as follows. Every
quantity is an integer and every division rounds down.

1. r2 = lx * lx + ly * ly, at most 2^31.
2. If r2 = 0 the hit is dropped as out of range.
3. e = floor(log2(r2)), 0 to 31, and the mantissa M = floor(r2 * 2^16 / 2^e),
   in [2^16, 2^17).
4. The reciprocal Q = floor((2^32 - 1) / M), a 16-bit value in [2^15, 2^16).
5. U = floor(lx * Q * 2^(12 - e)) and V = floor(ly * Q * 2^(12 - e)). For
   e > 12 this is an arithmetic right shift.
6. If U or V lies outside [-2^16, 2^16 - 1] the hit is dropped as out of range.

U approximates lx * 2^28 / r2. The range is what the line search can take
without saturation (U >> 5 in 12 bits). Hits are therefore kept from a radius
of about 4096 units on an axis and about 2900 units on a diagonal, which is
the inner wall of the chamber in these units, and nearer hits are dropped.

The map is a pipeline without stalls. The engine's input register loads a word
at edge 0 and the hit-store macro takes the write at edge 17 at the latest:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - input register
   * - 1, 2
     - squares lx^2 and ly^2
   * - 3
     - sum r2 and zero check
   * - 4
     - normalisation of r2 to M and e
   * - 5 to 12
     - reciprocal array divider, two quotient bits a cycle
   * - 13, 14
     - products lx * Q and ly * Q
   * - 15
     - scaling by 2^(12 - e), range check and packing
   * - 16
     - slot allocation into the SRAM input registers
   * - 17
     - SRAM write

The azimuth bin is computed beside the map by a 7-bit divider of the same kind.
With s = |lx| + |ly|:

.. list-table::
   :header-rows: 1

   * - Region
     - Bin
   * - lx > 0, ly >= 0
     - 8 + floor(112 * ly / s), 8 to 119
   * - lx > 0, ly < 0
     - 7 - floor(112 * |ly| / s), if the quotient is at most 7
   * - lx <= 0, ly > 0
     - 120 + floor(112 * |lx| / s), if the quotient is at most 7
   * - otherwise
     - out of range

The bins span the quadrant (bins 8 to 119) plus a margin of eight bins each
side, which receives the overlap copies. A hit whose bin is out of range is
dropped and counted with the range drops. Close words carry no coordinates and
bypass every check.

Hit store
---------

The store holds two slice buffers, each of 128 bins with four slots. It is
built from four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros: ``u_hs_e0`` and
``u_hs_o0`` hold the even and odd bins of buffer 0, ``u_hs_e1`` and ``u_hs_o1``
those of buffer 1. The address is bin[6:1] with slot[1:0].

.. list-table:: Store entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - U, signed
   * - 47:24
     - V, signed
   * - 51:48
     - layer
   * - 63:52
     - hit id

A fill counter for each bin and buffer (128 x 2 counters of 3 bits, in flops)
gives the next slot. A fifth hit in a bin is dropped and counted as bin full.
Writes go to the open buffer and reads to the closed one. A toggle, flipped at
each close, selects the open buffer. The bit masks are tied high, the BIST
inputs are tied off and ``A_DLY`` is tied to 1.

A read takes one cycle from the macro's clock edge through the bank mux, which
chooses the buffer for each parity, to the capture flop. Nothing else lies on
that path.

A slice closes in the engine when its close word reaches the write stage. The
buffers swap there, at edge s, and the search reads the closed buffer at edges
s + 1 to s + 512. Because the search runs on a fixed schedule, the intake knows
when the closed buffer will be free. A close word is admitted into the map's
input register at edge a only if a + 17 >= s + 520, where s is the previous
swap. Until then the close word, and every word behind it, waits with
``hin_ready`` low. Swaps in an engine are therefore at least 520 cycles apart.

Ahead of an engine's port the top keeps one FIFO for each lane. Its depth is
set by the credit loop to that engine: a credit is out for 2e + 3 cycles for
engine e, ready needs four free entries (three words that may still arrive
and a close), and two more take the overlap copies of both lanes. The depths
are 9, 11, 13 and 15 entries for engines 0 to 3, so at most 30 entries and
the bus stages lie ahead of a close. Slices that close ``SLICE_MIN`` apart at
the top leave 40 cycles for the difference in that delay between two closes,
so the engines hold them only after a burst has filled both FIFOs.

The two lane FIFOs of an engine are merged in the order of the hit bus, lane
0's word first when both lanes push in one cycle. Each lane 1 entry carries a
4-bit count of lane 0's pushes up to its own cycle, and the port counts lane
0's pops. Lane 0's head leaves first while that count is behind the mark of
lane 1's head. The lane 0 entries ahead of lane 1's head are all still in lane
0's FIFO, at most 15 of them, so the 4-bit count cannot wrap. A close still
waits for both lanes' close entries. Which four hits a bin keeps is then fixed
by the order in which the lanes took them, and the reference model predicts it
from the ports (DR-37).

Line search
-----------

The search reads the closed buffer one slot a cycle, in bin order and slots 0
to 3, alternating between the even and odd macros: 512 cycles a slice. A slot
at or above the bin's fill count reads as empty. The search never stalls. The
fill counter of each bin of the closed buffer is cleared once its last slot has
been read.

Each hit enters each angle column k (0 to ``N_COL`` - 1) once. With
u12 = U >> 5 and v12 = V >> 5 (arithmetic shifts, 12-bit signed), the column
computes

    rho = u12 * C_k + v12 * S_k,      d = (rho - 64 * D_OFF) >> D_SHIFT

with C_k and S_k 10-bit signed coefficients, D_OFF 16-bit signed and an
arithmetic shift. d is the
d-bin when 0 <= d <= 7. Any other result is ignored, never wrapped.

The window of bin b holds the slots of bins b - 2 to b + 2 (20 slots). Bins
outside 0 to 127 are empty. For column k and d-bin j, the layer mask is the OR
of (1 << layer) over the window's valid slots whose d-bin in column k is j. The
window passes in (k, j) when, with n the number of layers set, n_lo those among
layers 0 to 7 and n_hi those among layers 8 to 15:

* 16 - n <= ``MISS_MAX`` (reset 2, the requirement's limit of two missing
  layers), and
* 8 - n_lo <= ``MISS_HALF`` and 8 - n_hi <= ``MISS_HALF`` (reset 2, the
  per-half rule of the CLEO-III axial tracker, from the CLEO-III trigger
  paper on tracking, section III.A, Axial Tracking).

At reset values the total limit implies the per-half one. For each window and
column, at most one segment is emitted: the passing d-bin with the most layers,
the lowest d-bin on a tie. Windows are judged in bin order as the search
passes, and within a window in column order.

Each column keeps the d-bin of every slot of the last five bins, and the
layers of those slots are kept once for all columns. A window is judged during
the four cycles of a bin. A window of one neighbour on each side holds at most
12 slots and could never show 14 layers, hence two.

The segment format on the engine port is given in :doc:`interface`.

The engine's segment output is a 16-entry FIFO, which takes up to
ceil(``N_COL`` / 4) segments a cycle, so that every column of a window can
write within the window's four cycles. Since the search never stalls, a
segment that finds the FIFO full is dropped and counted. One entry is kept for
the end-of-slice beat, which is never dropped. The end beat follows the
slice's last segment and has ``seg_last`` high. It carries in ``seg_data[0]``
a flag that the engine dropped segments of this slice, and in ``seg_data[1]``
a flag that it dropped hits of this slice for a full bin. Its other bits are
0.

Track acceptance
----------------

A window of five bins finds a track only when 14 of its layers lie within five
bins. A bin is 0.51 degrees wide on the quadrant's axes and 1.02 degrees on
its diagonal, so five bins cover 2.6 to 5.1 degrees. A circle of diameter D
through the beam axis meets radius r at azimuth asin(r / D) from its starting
direction. With 16 layers between a radius R and 2R, the 14 inner layers span
asin(1.87R / D) - asin(R / D), which is about 5 degrees at D = 5 x 2R and 2.5
degrees at D = 10 x 2R. A bin keeps four hits, so a track whose layers fall
into three bins or fewer loses hits as bin full. Tracks are therefore found
only for diameters between about 5 and 18 times the chamber's outer radius.

A track that curls inside the chamber has D of 2R or less. Its 14 inner
layers span 36 to 58 degrees (37 to 62 bins), so no window holds them and no
segment is emitted. The finder as specified does not find the curling tracks
that the trigger is meant for, and it loses straight tracks too. ``make
curl-check`` shows both on the engine's RTL and on the reference model, with
the chamber taken as 16 layers at radii 15,000 + 1,000 L hit units. Both are
open items (DR-34, DR-39). Finding curling tracks needs a window of about 60
degrees of azimuth, an overlap between engines of the same width and an
accumulator for every column, d-bin and window position over that span. This
changes the engine's intake rate, store capacity and size well beyond the
current architecture, and it was not done.

Segment collector and memory
----------------------------

The collector serves the four engines' segment ports in round-robin order and
writes each segment into the segment memory of its slice. The memory is two
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros (``u_sm0``, ``u_sm1``), one slice
each, chosen by a toggle at each list. Engine e writes its segments to
addresses 64 * e to 64 * e + 63 in order, so the list order depends only on
the engines' own orders and not on when the segments arrive. A 65th segment
from one engine in a slice is dropped and sets the slice's segment-drop flag.

.. list-table:: Segment memory word (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 28:0
     - engine segment
   * - 30:29
     - engine number e
   * - 31
     - 0

A slice's list closes when the end beats of all four engines have come, empty
or not. Each macro has one port. When chaining reads a list while the
collector has a segment for the same macro, the read goes first and the
collector waits, holding back the engines through their credits.

Chaining
--------

Chaining reads a closed list one segment a cycle, engine 0's segments first,
then those of engines 1, 2 and 3, each in its own order. The global angle of a
segment is g = (A_k + 64 * e) mod 256, where A_k is column k's angle code (256
codes a turn). The segment is compared with all 16 chain entries. It joins the
lowest-numbered valid chain i with a circular angle distance
min((g - G_i) mod 256, (G_i - g) mod 256) <= ``TOL_ANG`` and
|j - D_i| <= ``TOL_D``. The chain's count then rises by one (up to 31) and the
engine's bit is set in its engine mask. Otherwise the segment opens the
lowest-numbered free entry with G = g, D = j, count 1, and its own engine, bin
and engine mask. With no free entry the segment is lost and the slice's
chain-overflow flag is set.

Compare and update form a one-cycle loop, because each segment must see the
chain that the one before it opened. To shorten that loop, the compare against
the table is made a cycle ahead of the update, and the segment is also
compared with the segment before it. Since an entry's angle and d-bin never
change once it is open, the entry that the previous segment opens is the only
change the early compare can miss, and the second compare covers it. The loop
that remains holds the priority choice and the update. Segments of different quadrants on one
line join, which links the outgoing and returning half-turns of a curling
track.

At the end of the list, the valid entries are copied, in entry order, into the
track output's frame buffer, and the table is cleared for the next list. If
the frame buffer still holds a frame that has not been sent, chaining waits.

Track output
------------

One frame is sent for each closed slice, a header and 16 track slots on 17
consecutive cycles, starting a fixed ``OUT_LAT`` cycles after the close. The
exact timing is given in :doc:`interface`.

The header and track words are given in :doc:`interface`.

If a slice's tracks are not in the frame buffer when its frame is due, the
frame goes out on time with the late flag, a track count of 0, 16 null slots
and the segment-drop and chain-overflow flags at 0. The tracks of that slice
are then discarded. The reset value of ``OUT_LAT``, 1100 cycles, covers the
worst case of distribution, map, search, collection and chaining with a
margin (see Latency budget). Up to four frames can be pending. Because the
latency is fixed, the track words match the reference model cycle for cycle.

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, worst case
   * - release at the close, hit bus to ``u_eng3``
     - 8
   * - engine FIFO, full
     - 32
   * - engine intake and map
     - 20
   * - search of 512 slots and the last window
     - 520
   * - segment FIFO and spine back to the collector
     - 24
   * - collection of up to 64 queued segments
     - 64
   * - chaining of up to 256 segments and copy
     - 260
   * - total
     - 928

``OUT_LAT`` of 1100 leaves 172 cycles of margin. Values below 1000 may give
late frames.

Configuration and enable
------------------------

The APB3 interface runs on ``pclk``. The register file is in ``clk_core``, and
every access crosses by a four-phase request and acknowledge with address and
data held stable. ``apb_pready`` waits for the acknowledge. Configuration is
sent to all engines over ``cfg_*``.

The block starts disabled. While disabled both ``hitN_ready`` are low and no
hit is accepted. Clearing ``CTRL.ENABLE`` closes the open slice, if there is
one, as a time-out would (see :doc:`interface`), and drops the lanes' held
words. Frames of slices already closed are still sent. Configuration registers
can be written only while the block is disabled and idle (``STATUS.BUSY`` low).
A write to one of them otherwise ends with ``apb_pslverr`` and changes
nothing, so no slice is processed with a mix of old and new values (DR-11).

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All ``clk_core`` logic, engines included, returns to reset values.
       Slices in progress and pending frames are lost, configuration returns
       to reset values and the block is disabled. Both ``hitN_ready`` and
       ``trk_valid`` are low during the reset and after it until the block is
       enabled and a frame is due. The bridge learns of the reset through a
       flag that ``rst_n`` sets asynchronously in ``pclk``, so even a short
       pulse is seen. The outcome of an APB access around the reset is given
       in :doc:`interface`. The register file acts on a request only after it
       has seen the request low following its reset, so an access that ended
       with ``apb_pslverr`` is never carried out later.
   * - ``presetn`` alone
     - The APB bridge returns to idle. The ``clk_core`` logic and its traffic
       are unaffected. A write that the reset cuts short has taken effect
       either fully or not at all. The bridge's address and data holding
       registers have no reset, so the register file never sees a request
       with cleared address or data. The bridge's outputs are low during the
       reset. An access in the first cycle after it ends completes normally.

No port accepts a transfer while the logic behind it is in reset.

Scan and clock gating
---------------------

Scan is full. The flops are swapped for scan flops after the floorplan and
chained by location after the first global placement. A chain holds at most
800 flops. Each engine has eight chains, which stay inside it and connect to
the top's ``scan_in`` and ``scan_out`` directly. The top's own ``clk_core``
flops and its ``pclk`` flops have separate chains. No chain ends on the first
stage of a synchroniser.

Clock gates are ``sg13g2_slgcp_1`` cells behind one wrapper, with the test
enable from ``scan_en``. They gate the map pipeline, the column array, the
chaining table and the configuration registers, and in place of load
multiplexers also each row of the hit FIFOs, the fill counters, the SRAM
input registers, the segment FIFO and the frame buffer. A gate is held open
while its domain is in reset, so that registers behind it take their reset
values in simulation, where an asynchronous reset that starts at time zero
gives no edge.

Size and column count
---------------------

The number of angle columns, ``N_COL``, moves the engine's size most and
leaves the throughput unchanged, because every hit passes all columns in the
one cycle of its slot. The plan put the engine at 18,000 cells with four
columns. Synthesis of the complete engine at the slow corner and 8.695 ns,
counted by ``make cells-by-unit``, gave:

.. list-table::
   :header-rows: 1

   * - ``N_COL``
     - RTL commit
     - Engine cells
     - Search unit
   * - 4
     - 8dd5f6c
     - 26,619
     - 10,545
   * - 3
     - 5e0c873
     - 24,046
     - 7,989

Each column adds about 2,500 cells. ``N_COL`` is set to 3, the setting
nearest the estimate, with columns at 0, 45 and 90 degrees of the engine's
frame, so that a circle centred on a quadrant boundary is seen in column 2 of
one engine and column 0 of the next. The engine stays 34% over the estimate.
The map (about 8,600 cells, two 17-bit dividers and two 17 x 16 products
pipelined over 17 edges) and the store (about 4,200 cells, most of them the
768 fill-counter flops and the SRAM input registers) were larger than the
plan allowed.

Changes against the architecture plan
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Plan
     - Specification
     - Reason
   * - One segment list of 256 entries a slice, in arrival order
     - Four regions of 64 entries, one for each engine
     - The list order, and so the track slots, would depend on spine timing
       (DR-19)
   * - A close flag with the slice tag on the engine port
     - A close flag alone
     - The engine selects its buffer by a toggle and never needs the tag
   * - ``seg_data[31:0]`` on the engine
     - ``seg_data[28:0]``
     - The segment has 29 bits, so the top adds the engine number in a
       32-bit word (DR-14)
   * - A slice tag for each lane
     - One open slice tag for the block
     - Lanes with different tags after reset or a time-out fed two slices
       at once (DR-20)
   * - U and V kept to 24 bits
     - U and V kept to 17 bits in a 24-bit field
     - The search takes U >> 5 in 12 bits, and larger values saturated into
       wrong d-bins (DR-24)

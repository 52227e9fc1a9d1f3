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
slice in 524 cycles, and the 36 cycles left cover the difference in FIFO delay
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
``SLICE_MIN`` apart, both lanes ending together and hits spread over the
quadrants so that no engine's FIFOs fall below the room that ready needs (see
:ref:`room-in-engine-fifos`), as when each lane's hits go to the quadrants in
turn, both lanes are therefore accepted on every cycle (2000 hits per 1,000
cycles). Hits at uniformly random azimuths can lose a few cycles to a burst
into one engine. A lane that ends a slice before the other loses the cycles
until the close.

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
19, a copy lies less than 1/13 of the larger coordinate from the axis, within
4.24 degrees, so it lands in bins 2 to 7 or 120 to 125 of the receiving engine
(see the azimuth bin under Conformal map). Bins 0, 1, 126 and 127 receive no
hit at the top. The reset value of ``OVL_WIN`` is 19, which a track of the
band needs when it crosses a quadrant boundary. The hit id is the lane number in bit 11 and the hit's index among that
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

U approximates lx * 2^28 / r2. Hits are kept from a radius of about 4096
units on an axis and about 2900 units on a diagonal, and nearer hits are
dropped. The chamber's innermost layer, at 15,000 units (see Track
acceptance), lies well outside that limit.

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

The azimuth bin is of equal angle. A bin is 90/112 degrees (pi/224 rad), so that
the quadrant takes bins 8 to 119 and a margin of eight bins on each side takes
the overlap copies. The bin is computed beside the map by a divider of the same
kind as the reciprocal's. For a >= 0 and s > 0 it forms

    p = floor(4096 * a / s),      k(a, s) = number of m in 1 to 56 with p >= T_m

where the threshold T_m is the value of p at the angle m * pi/224 from the
nearer axis, rounded up:

    T_m = ceil(4096 * tan(m * pi/224) / (1 + tan(m * pi/224))), m = 1 to 55,
    and T_56 = 2048.

.. list-table:: Thresholds T_m
   :header-rows: 1

   * - m
     - T_m
   * - 1 to 10
     - 57, 112, 166, 218, 269, 319, 368, 415, 462, 507
   * - 11 to 20
     - 552, 595, 638, 680, 721, 762, 801, 840, 879, 917
   * - 21 to 30
     - 954, 990, 1027, 1062, 1097, 1132, 1166, 1200, 1234, 1267
   * - 31 to 40
     - 1299, 1332, 1364, 1396, 1427, 1458, 1489, 1520, 1551, 1581
   * - 41 to 50
     - 1611, 1641, 1671, 1701, 1730, 1759, 1789, 1818, 1847, 1876
   * - 51 to 56
     - 1905, 1933, 1962, 1991, 2020, 2048

The bin follows from the region of the local coordinates:

.. list-table::
   :header-rows: 1

   * - Region
     - Bin
   * - lx > 0, 0 <= ly <= lx
     - 8 + k(ly, lx + ly), 8 to 64
   * - lx > 0, ly > lx
     - 119 - k(lx, lx + ly), 64 to 119
   * - lx > 0, ly < 0
     - 7 - k(|ly|, lx + |ly|), if k is at most 7
   * - lx <= 0, ly > 0
     - 120 + k(|lx|, |lx| + ly), if k is at most 7
   * - otherwise
     - out of range

A hit at exactly 45 degrees is in bin 64. Because the rotation into a
neighbouring engine's frame is exact, an overlap copy lands in the bin that
covers the same azimuth in its home engine. A hit whose bin is out of range is
dropped and counted with the range drops. Close words carry no coordinates and
bypass every check.

For every hit that reaches a region rule p is at most 4095, so the quotient
has 12 bits, retired two bits a cycle. It is formed
beside the reciprocal, and k and the region rule take the following edges, so
the bin reaches the slot allocation at edge 16 and the schedule above is
unchanged.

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
input register at edge a only if a + 17 >= s + 524, where s is the previous
swap. Until then the close word, and every word behind it, waits with
``hin_ready`` low. Swaps in an engine are therefore at least 524 cycles apart.

Ahead of an engine's port the top keeps one FIFO for each lane. Its depth is
set by the credit loop to that engine: a credit is out for 2e + 3 cycles for
engine e, ready needs four free entries (three words that may still arrive
and a close), and two more take the overlap copies of both lanes. The depths
are 9, 11, 13 and 15 entries for engines 0 to 3, so at most 30 entries and
the bus stages lie ahead of a close. Slices that close ``SLICE_MIN`` apart at
the top leave 36 cycles for the difference in that delay between two closes,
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

The window of bin b holds the slots of bins b - 3 to b + 3 (28 slots). Bins
outside 0 to 127 are empty. The angle columns are relative to the window's own
bin. In the window of bin b, column k (0 to ``N_COL`` - 1) stands for the line
normal at the angle P(b) + A_k, where P(b) = (b - 8 + 1/2) * pi/224 is the
azimuth of the centre of bin b in the engine's frame and A_k is the column's
programmed angle. A hit's line distance in that column is
rho = U cos(P(b) + A_k) + V sin(P(b) + A_k).

A hit lies in seven windows. Its line distance is computed once for each column
at the angle of its own bin h, with its derivative along the column angle, and
each window corrects it to its own bin to first order. Every step is an integer
operation, and >>> is an arithmetic shift (a division rounded down):

1. Rotation into the frame of bin h, once for each hit:

       u = (U * cP(h) + V * sP(h)) >>> 13        (15 bits, signed)
       w = (V * cP(h) - U * sP(h)) >>> 13        (8 bits, signed)

   with cP(h) = round(1023 * cos P(h)) and sP(h) = round(1023 * sin P(h)),
   11-bit signed constants. u is the hit's distance along the centre of its
   bin and w its offset across it, in units of 8 of U. u is positive and at
   most 11,567 (a hit near the diagonal at the map's inner limit, where the
   length of (U, V) reaches 92,682). A hit lies within 0.54 bins of P(h), so
   |w| is at most 84 and neither value overflows.

2. For each column k, with C_k and S_k its 10-bit signed coefficients
   (about 511 cos A_k and 511 sin A_k):

       rho = u * C_k + w * S_k
       t = w * C_k - u * S_k
       q = (t * 919) >>> 16
       x = rho - 64 * D_OFF

   t is the derivative of rho with respect to the column angle, and q is t
   times one bin (919/65536 = 0.014023 rad against pi/224 = 0.014025). rho,
   t and x have 25 bits, signed, and q has 19.

3. For each window b = h + o, o = -3 to 3, with 0 <= b <= 127:

       d(b) = (x + o * q) >>> D_SHIFT

   d(b) is the hit's d-bin in window b when 0 <= d(b) <= 7. Any other result
   is ignored, never wrapped. x + o * q has 26 bits, signed.

Over three bins the error of the first-order step is under 130 units of rho,
below 1.6% of a d-bin at the recommended width.

For window b, column k and pair j (0 to 6), the layer mask is the OR of
(1 << layer) over the window's valid slots whose d-bin in window b and column
k is j or j + 1. At the recommended width a pair of adjacent d-bins always
holds the hits of a track whose normal lies within about 0.9 degrees of the
column's angle (see Track acceptance). The window passes in (k, j) when, with n the
number of layers set, n_lo those among layers 0 to 7 and n_hi those among
layers 8 to 15:

* 16 - n <= ``MISS_MAX`` (reset 2, the requirement's limit of two missing
  layers), and
* 8 - n_lo <= ``MISS_HALF`` and 8 - n_hi <= ``MISS_HALF`` (reset 2, the
  per-half rule of the CLEO-III axial tracker, from the CLEO-III trigger
  paper on tracking, section III.A, Axial Tracking).

At reset values the total limit implies the per-half one. For each window and
column, at most one segment is emitted: the passing pair with the most layers,
the lowest j on a tie. The segment carries j as its d-bin. Windows are judged
in bin order as the search passes, and within a window in column order.

Each column keeps, for every slot of the last seven bins, its d-bins for the
windows still to be judged. A slot that was read a bins before the judged
window's last bin uses its d-bin of offset o = a - 3, so the values under
judgement stay fixed while the next bin is read. The layers of those slots are
kept once for all columns. A window is judged during the four cycles of the
bin after its last bin, two pairs a cycle, counted from the cycle in which
that bin's d-bins are complete. The last windows of a slice (125 to 127, whose
bins 128 to 130 are empty) are judged in the same way. Bins 128 to 130 of one
slice are bins -3 to -1 of the next, so the search of a slice takes 524
cycles before the next slice's first read. All four columns end a window in
the same cycle, and their segments enter the segment FIFO one a cycle in
column order over the next four cycles. A window of one neighbour on each side
holds at most 12 slots and could never show 14 layers. A window of two on each
side holds a complete track of the band but loses most tracks with a missing
layer (DR-41), hence three.

.. list-table:: Recommended column setting (reset values)
   :header-rows: 1

   * - k
     - ``COL_ANG``, quarter-bins
     - Angle
     - C_k
     - S_k
   * - 0
     - 417
     - 83.77 degrees
     - 55
     - 508
   * - 1
     - 428
     - 85.98 degrees
     - 36
     - 510
   * - 2
     - -417
     - -83.77 degrees
     - 55
     - -508
   * - 3
     - -428
     - -85.98 degrees
     - 36
     - -510

C_k and S_k are round(511 cos A_k) and round(511 sin A_k). The recommended
d-bin setting is ``D_OFF`` = 531 and ``D_SHIFT`` = 13, a d-bin of 8192 units
of rho with the eight d-bins covering rho from 33,984 to 99,519. Columns 0 and
1 find tracks of one bend sign and columns 2 and 3 those of the other. The
engines take only C_k and S_k, and chaining takes the column's angle and bend
sign from ``COL_ANG``, so software must program the three registers of a
column to agree.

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

The figures below take the chamber as 16 layers at radii r_L = 15,000 +
1,000 L hit units (L = 0 to 15), an outer radius R of 30,000, and the
recommended setting. A track is a circle of diameter D through the beam axis.
It crosses layer L only when r_L <= D, at the azimuth phi_c - s acos(r_L / D),
where phi_c is its line normal and s = +1 or -1 its bend sign. Columns with
``COL_ANG`` >= 0 find the tracks of s = +1.

A track is found when at least 14 of its layers lie within the seven bins of a
window and pass the missing-layer rules, when no bin of the track holds more
than four of its hits, and when a column holds it:

* Window. Consecutive layers lie about 1000 / D rad apart, 0.34 bins at
  D = 210,000. A complete track's 16 layers then span 5.1 bins, and a track
  that lacks one or two layers can need all of that span for its remaining
  14. Seven bins hold such tracks down to about 195,000. A window of five bins
  holds complete tracks only (DR-41).
* Bin capacity. A bin of pi/224 rad holds 14 D / 1,000,000 layers of the
  track, 4.6 at D = 330,000. A fifth hit in a bin is dropped, and every such
  loss uses up part of ``MISS_MAX``, as a missing layer does. Complete tracks
  are lost above about 330,000 (DR-39), and tracks with two missing layers
  above about 275,000.
* Columns. The normal lies acos(r_L / D) from each hit, 81.8 to 87.3 degrees
  over the band's layers and diameters, of either sign, and the centre of a
  window that holds the track lies within about three bins of the track's
  middle. At one column's angle the track's hits have rho within a few hundred
  units of each other. Each degree of error between the normal and the column
  spreads rho over the 14 layers by about 9,260 units, so a pair of d-bins of
  8192 always holds the track within about 0.9 degrees of the column's angle.
  Columns at 83.77 and 85.98 degrees, together with the 0.80-degree step
  between adjacent windows, hold every track of the band. Three columns would
  leave one bend sign with a single column.
* d-bins. rho at the normal is about 1.715 x 10^10 / D, from 85,800 at
  D = 200,000 to 53,600 at 320,000, and a column's error moves it by up to
  about 8,300. The recommended d-bins cover 33,984 to 99,519.

``scripts/band_scan.py`` follows the integer steps of the map and the search
above on tracks at random azimuths over the quadrant and random bend signs,
3,000 for each D in steps of 5,000, with 0, 1 or 2 layers chosen at random
left without a hit (``runs/band_scan.txt``):

.. list-table::
   :header-rows: 1

   * - Layers without a hit
     - Every track found
     - Lost at the next step below and above
   * - 0
     - 175,000 to 330,000
     - 1 of 3,000 at 170,000, 66 at 335,000
   * - 1
     - 185,000 to 285,000, and 295,000 to 305,000
     - 9 at 180,000, 6 at 290,000, 16 at 310,000
   * - 2
     - 195,000 to 275,000
     - 3 at 190,000, 1 at 280,000

The stated band is D = 200,000 to 270,000 hit units, 6.7 to 9.0 times the
outer radius, for tracks with at most two layers without a hit, the
requirement's rule. Complete tracks are found from 180,000 to 320,000. The
top's acceptance run checks the band on the RTL (see :doc:`verification`).
The figures assume exact hit positions. A hit's tangential error moves its
rho by about 76 units per unit of error at the innermost layer, so errors of
a few tens of units already lose a few percent of tracks at the band's edges.

Two tracks of the same bend sign whose normals lie within about 3 degrees of
each other share bins, overfill them and give at most one track. The frame's
bin-full flag marks the loss.

The finder does not find curling tracks (DR-34). The first cause is the
requirement's rule of at most two missing layers of 16. A track of D below
28,000 turns back before the 14th layer, so no window of any width holds 14
layers. D = 24,000, for example, crosses only layers 0 to 9. Only D from 28,000
to 30,000 reaches 14 layers, and those layers spread over 39 to 57 degrees,
about 48 to 72 bins. A search of that span would need a correction for each of
some 60 windows for every hit, or an accumulator for each window, column and
d-bin over the span, which is beyond the engine's intake rate and size.
``make curl-check`` shows this on the engine's RTL and on the reference model,
with 8 tracks below that range and 24 within it (LS-4). Tracks straighter
than about 330,000 are lost to full bins (DR-39). Both stay open.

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
then those of engines 1, 2 and 3, each in its own order. Angles at the top are
in quarter-bins, 1792 a turn. The global angle of a segment of engine e, window
b and column k is

    G = (448 * e + 4 * (b - 8) + 2 + A_k) mod 1792

where A_k is column k's angle code ``COL_ANG`` (signed) and mod gives a
result in 0 to 1791 for negative arguments too. The column's bend sign c is +1
when A_k >= 0 and -1 otherwise.

One track gives segments in adjacent windows and in both columns of its bend
sign, and through the overlap copies in two engines. Their d-bins differ,
because a column at an angle delta from the track's normal sees the track's
rho moved by about -c * delta times the mean of 1/r over its layers. The
compare therefore brings the d-bins to a common angle. With dG the circular
difference (G - G_i) mod 1792, taken in -895 to 896, a segment of pair j
matches chain entry i when

* its bend sign equals the entry's, and
* |dG| <= ``TOL_ANG``, and
* |64 * (j - J_i) + c * ``SLOPE`` * dG| <= ``TOL_D``.

``SLOPE`` is that shift in 1/64 of a d-bin for each quarter-bin. In the
chamber of Track acceptance the mean of 1/r over a track's layers is about
4.6 x 10^-5, which at the recommended d-bin is 0.34 d-bins a quarter-bin, so
``SLOPE`` = 22. The reset values are ``TOL_ANG`` = 32, ``TOL_D`` = 112 and
``SLOPE`` = 22. With them ``scripts/band_scan.py`` gave exactly one chain for
every track it found (LS-3). With ``SLOPE`` = 0, a separate run of the same
steps split about 5% of the tracks at 210,000 and every track at 260,000 into
two or three chains.

A track word reports its chain's first segment: G is that column's angle, not
the track's normal, and J is that column's pair. The normal lies within about
two degrees of G.

Segments of one track from two engines agree in their bins exactly, but the
map rounds a negative coordinate down, so the rotated copy's U or V can differ
by one unit and its pair by one d-bin. ``TOL_D`` covers this.

The segment joins the lowest-numbered valid entry that it matches. The
chain's count then rises by one (up to 31) and the engine's bit is set in its
engine mask. Otherwise the segment opens the lowest-numbered free entry with
G_i = G, J_i = j, its bend sign, count 1, and its own engine as first engine
and in the engine mask. With no free entry the segment is lost and the slice's
chain-overflow flag is set.

Compare and update form a one-cycle loop, because each segment must see the
chain that the one before it opened. To shorten that loop, the compare against
the table is made a cycle ahead of the update, and the segment is also
compared with the segment before it. Since an entry's angle and d-bin never
change once it is open, the entry that the previous segment opens is the only
change the early compare can miss, and the second compare covers it. The loop
that remains holds the priority choice and the update.

Segments of one track from two engines, through the overlap copies, join in
the same way. The joining of a curling track's outgoing and returning
half-turns, which the requirements name, does not arise, since curling tracks
are not found (see Track acceptance).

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
and the segment-drop, chain-overflow and bin-full flags at 0. Chaining still
runs on that slice's list, and ``CNT_CHAIN_OVF`` counts its losses, but its
tracks are discarded. The reset value of ``OUT_LAT``, 1100 cycles, covers the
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
   * - search from the swap to the last segment's push (s + 4b + k + 26
       for window b and column k)
     - 537
   * - segment FIFO and spine back to the collector
     - 24
   * - collection of up to 64 queued segments
     - 64
   * - chaining of up to 256 segments and copy
     - 264
   * - total
     - 949

``OUT_LAT`` of 1100 leaves 151 cycles of margin. Values below 1000 may give
late frames.

Configuration and enable
------------------------

The APB3 interface runs on ``pclk``. The register file is in ``clk_core``, and
every access crosses by a four-phase request and acknowledge with address and
data held stable. ``apb_pready`` waits for the acknowledge. Configuration is
sent to all engines over ``cfg_*``.

The block starts disabled. While disabled both ``hitN_ready`` are low and no
hit is accepted. Clearing ``CTRL.ENABLE`` closes the open slice, if there is
one, as a time-out would (see :doc:`interface`), and that close drops the
lanes' held words. If ``CTRL.ENABLE`` is set again before that close, the
slice stays open with its held words. Frames of slices already closed are
still sent. Configuration registers can be written only while the block is
disabled and idle (``STATUS.BUSY`` low). A write to one of them otherwise
ends with ``apb_pslverr`` and changes nothing, so no slice is processed with a
mix of old and new values (DR-11).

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
       reset. An access in the first cycle after it ends completes normally,
       unless the rule for ``rst_n`` in :doc:`interface` ends it with
       ``apb_pslverr``.

No port accepts a transfer while the logic behind it is in reset.

Scan and clock gating
---------------------

Scan is full. The flops are swapped for scan flops after the floorplan and
chained by location after the first global placement. A chain holds at most
800 flops. Each engine has ten chains, which stay inside it and connect to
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
one cycle of its slot. Four columns are the fewest that give each bend sign
two (see Track acceptance), and ``N_COL`` is 4, the plan's value. The columns
and window of this specification are far larger than the plan's small
accumulators. Synthesis at the slow corner and 8.695 ns, counted by
``make cells-by-unit`` (``runs/cells_by_unit.rst``, RTL of commit 20f1cbf),
gave:

.. list-table:: Engine
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - line search (rotation, four columns, history, judges)
     - 26,724
     - 2,813
   * - conformal map and azimuth bin
     - 9,439
     - 1,724
   * - hit store (fill counters, SRAM input registers, bank mux)
     - 4,338
     - 1,049
   * - segment FIFO
     - 2,488
     - 499
   * - intake, configuration, reset
     - 741
     - 357
   * - total
     - 43,730
     - 6,442

A column costs about 5,900 cells: two 15 x 10 and two 8 x 10 products for
rho and its derivative, the constant product for q, seven window d-bins with
their shifts and range checks, 28 slots of history with seven d-bins each, and
two judges over 28 slots. The rotation is shared by all columns. The first
synthesis with three columns fixed in the engine's frame and a five-bin
window gave 24,006 cells.

.. list-table:: Top (engines as black boxes)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - engine ports (lane FIFOs, rotation, merge), four
     - 12,354
     - 5,704
   * - chaining
     - 6,316
     - 1,076
   * - distributor and hit bus
     - 4,326
     - 954
   * - register file and APB bridge
     - 3,432
     - 756
   * - segment collector
     - 1,984
     - 896
   * - track output
     - 1,601
     - 598
   * - other
     - 940
     - 80
   * - total
     - 30,953
     - 10,064

The corrected planned size is therefore 43,730 cells an engine against the
requirement's estimate of 18,000, and 30,953 for the top against 15,000, or
205,873 cells as synthesized where the requirement expects about 87,000 as
placed. The difference lies in the line search (about 26,700 cells an engine,
where the plan expected a small accumulator), in the map's two dividers and
products pipelined over 17 edges, in the top's engine ports, whose FIFO depths
follow the credit loop (DR-08), and in chaining's compare on the common angle.
Nothing is padded and no function is cut. The placed counts, with scan, the
clock tree and repair, are in the README's table of results.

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
     - Larger values saturated into wrong d-bins (DR-24). The search's
       rotation takes U and V at 17 bits
   * - Line distance in the window's own frame, computed for every window
     - Computed once at the hit's own bin with its derivative, corrected to
       each window to first order
     - The plan's own approach, stated here as exact integer steps so that
       the model follows the RTL bit for bit
   * - A window of bin b and two neighbours on each side (20 slots)
     - Three neighbours on each side (28 slots), 524 cycles a slice
     - With two on each side a track that lacks one or two layers often no
       longer fits, so the requirement's rule of two missing layers held
       only for complete tracks (DR-41)
   * - Bins of equal angle from the pseudo-angle divider's quotient and a
       threshold table
     - A 13-bit quotient a / (|lx| + |ly|) and 56 thresholds
     - The thresholds need about 1/4096 of resolution to place 0.8-degree
       bins near the diagonal

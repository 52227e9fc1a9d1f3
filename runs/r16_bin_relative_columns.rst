Run r16: closure on bin-relative angle columns
==============================================

Run r16 is the first layout of both levels with the amended line search
(equal-angle bins, columns relative to each window's bin, seven-bin windows,
four columns, chaining on a common angle). The RTL is that of commit 20f1cbf
with the flow of commit 4d30ed2, built with ``make THREADS=8 all`` in one
build folder and signed off level by level.

Synthesis figures and what they missed
--------------------------------------

The first synthesis of the new engine gave 43,730 cells (24,006 before) and
reported the clock missed by 0.51 ns on the column's q stage. One extra
pipeline stage in each column (607 flops) moved the worst path elsewhere and
missed by 0.72 ns, so it was dropped. Placement answered the question: the
engine without the stage reached +0.687 ns of setup and +0.100 ns of hold at
global route and +0.504 ns in the flow's final report. Synthesis sizes every
path to its target with wires estimated by fanout, so its slack is no guide
on this design.

Failures found and fixed
------------------------

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
     - After
   * - scan stitch of the engine stopped: chain 0 holds 806 flops, over 800
     - 6,442 flops on eight chains
     - ten chains an engine (``ENG_CHAINS``), 56 scan ports at the top
     - ten chains of 644 to 645 flops
   * - engine sign-off, electrical: ``A_BM[8]`` of ``u_hs_e0`` at 0.417 ns of
       slew at the fast corner, against 0.38
     - repair gives each mask pin its own tie cell, but the channel's exclusive
       fence kept the ties out, and legalisation put them 530 um from their
       pins
     - tie cells whose loads are all macro pins at a fence's edge join the
       fence (``flow/common/adopt_buffers.tcl``): 412 a channel
     - electrical 19 of 19; setup +0.332 ns at sign-off
   * - top setup +0.126 ns on ``hit1_data[15]`` (r15)
     - each stage read its constraints before parasitics existed, so the
       port registers' mean clock was up to 0.26 ns off; estimates on long
       clock wires padded hold for skew that extraction does not show; shift
       repair shrank functional cells; port buffers were pushed out of the
       lane registers' fence, 100 um north of their pins
     - constraints read again once a stage has parasitics, estimates from
       global routes, shift repair without downsizing, port buffers in the
       fence of their loads, 0.1 ns more hold aim on ``clk_core`` inputs
     - +0.711 ns on the new RTL in a separate run of the top's timing group
   * - test-mode reset recovery +0.015 to +0.115 ns from run to run (r12 to
       r15)
     - functional repair rebuilt the reset tree into zig-zag chains of about
       34 buffers and shrank buffers that shift repair had sized; the tree's
       top buffer sat at the loads' centroid, 2.6 mm west of the pin
     - reset-path cells kept from functional repair, tree buffers placed
       toward their driver
     - +1.726 ns on the new RTL; three runs with other functional settings
       stayed within +1.632 to +1.699 ns
   * - top LVS: ``inside/quad_engine`` not shown clean
     - the engine's run had been written outside ``build/signoff``, and it
       failed only its record check
     - engine signed off with ``--record`` into ``build/signoff`` first
     - see the run table

   * - top gate-level runs from random starts (r16): 22 of 24 items failed
       from some starts, for example the first frame with one track where the
       model gave three, and 14 segments fewer than the engines were expected
       to emit
     - the line search's new bin register sat behind a clock gate that was
       not held open during reset; when an engine's reset synchroniser
       started low, its reset had no edge, the bin counter kept its start
       value (84 in engine 1 from one start) and the first slice was searched
       with the wrong bins. The top bench also released its resets at time
       zero, so assertions judged state before reset had acted
     - the gate is held open during reset (commit bd10d40), and the bench's
       resets fall 1 ns after time zero (commit cd1914e)
     - every top run passes from seeds 2 to 30, all ones and zeros with
       assertions on (31 of 31 for each of the 12 runs, RTL); r17 is the
       layout of that RTL

Engineering change
------------------

``flow/common/eco.tcl`` runs on each level's routed database before fill. It
extracts the wires and repairs while setup, hold, slew or capacitance miss the
stage's margins (0.05 ns in the engine, 0.1 ns at the top). In r16 and r17 it
found nothing to repair at either level:

::

    quad_engine  eco: setup 0.540 ns, hold 0.136 ns, 0 slew and 0 capacitance violations
    helix_finder eco: setup 0.288 ns, hold 0.199 ns, 0 slew and 0 capacitance violations

The top's sign-off of r17 then failed one slew limit, which the flow had not
seen::

    FAIL  electrical   17 of 19 items passed, 247 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer4838/A 2.551 ns (at most 2.507)

The pin is the load of a 3,576 um net from ``load_slew9487`` (``buf_4``) to
``rebuffer4838`` (``buf_1``), left by repair along the spine. The flow's own
extraction gave that pin 1.35 ns, so no margin on slew would have caught it.
89 signal nets of the top were longer than 1.5 mm. The top's engineering change
now also buffers such nets again (``eco_max_wire_length`` 1500 um). In r18 it
ran two rounds on the routed database of r17:

::

    eco: 89 signal nets longer than 1500 um
    eco round 1: 237 nets routed again
    eco: setup 0.283 ns, hold 0.141 ns, 0 slew and 0 capacitance violations
    eco: 21 signal nets longer than 1500 um
    eco round 2: 4 nets routed again

with no router violation. 21 nets stay longer than 1.5 mm, since repair finds
no better buffering for them. Sign-off's electrical and slack checks of r18
passed (setup +0.272 ns, hold +0.154 ns) before its full run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quad_engine``
     - ``helix_finder``
   * - cells after synthesis / placed
     - 43,730 / 51,273
     - 30,953 / 49,237
   * - die
     - 1,839.84 x 1,323.00 um, 51.8%
     - 7,440.00 x 1,935.36 um, 76.7%
   * - flow setup / hold, final
     - +0.504 / +0.132 ns
     - +0.247 / +0.197 ns
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0

The sign-off figures of both levels are in ``runs/runs.csv`` and in the
excerpts ``runs/signoff_quad_engine.txt`` and ``runs/signoff_helix_finder.txt``.

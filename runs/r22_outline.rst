Run r22: the engine at 53% starting utilisation, the top narrowed with it
=========================================================================

The layout work of release 1.2 on the working build (RTL of commit bd10d40,
``THREADS=8``). Each attempt was judged at global route first; the figures
are the flow's own (its extraction, slow corner for setup, fast for hold)
unless a line names sign-off.

Engine
------

.. list-table::
   :header-rows: 1

   * - Step
     - Outline and change
     - Result
   * - 1
     - core = synthesized cells and macros over 0.53, no growth factor:
       1,667.04 x 1,190.70 um (was 1,821.60 x 1,300.32 um); pins 0.72 um
       long, as before
     - global route: setup +0.688 ns (r21: +0.658), hold +0.100 ns,
       utilisation 61.3%; 189 routing-grid edges over the router's kept
       capacity by 229 tracks after repair, each with tracks left (r21:
       42 edges, 80 tracks),
       all in the line search east of the stack (x 1,380 to 1,540 um,
       y 600 to 690 um). Routed: 0 violations, setup +0.725 ns, hold
       +0.134 ns, 61.6%. The top built on it kept 12 Metal4 spacing
       faults at the engines' pins, where the engine's wires onto its pins
       stood in the abstract as obstructions
   * - 2
     - pins 2 um long
     - engine routed clean, setup +0.550 ns; the top kept 2 faults at
       ``cfg_*`` pins, whose 0.84 um pitch left 0.54 um of each pin free
   * - 3
     - pins 3 um long
     - engine routed clean: setup +0.711 ns, hold +0.138 ns, 61.6%; the
       top routed clean

Sign-off of the engine on step 3: SIGNOFF FAIL on the record check alone
(core and die area and setup slack had moved from ``runs/signoff.csv``),
then ``--only placement,slack,power,routing --record`` and a full run:
**SIGNOFF PASS**, 30 checks with the goal on ``die_area_um2``
(2,047,215 um2). Setup +0.518 ns, hold +0.124 ns, shift setup +4.585 ns,
33.6 mW, IR drop 0.07%, wire length 2,403,249 um (r21: 2,443,457 um).

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result
   * - 1
     - four engines of step 3, spine height from the east end at the
       narrower width (619.9 um, was 582.1 um)
     - die 6,829.44 x 1,863.54 um; routed clean, setup +0.430 ns, hold
       +0.134 ns. The new check of the hit bus found a stage register
       3,905 um from its loads: the stage registers stood in no region.
       r21's layout had the same fault: 3,977 um, from stage 3 to engine 3's FIFO
   * - 2
     - bands for the distributor's bus registers and the three stages
       inside the engines' regions
     - detailed placement failed where two regions overlap
   * - 3
     - bands cut out of the engines' regions as columns
     - global route: setup +0.814 ns; the bus check found 1,788 um from
       stage 1 to an and2 of the distributor's target masks, a top-level
       gate in no region
   * - 4
     - the gates that drive stage 1 join the distributor's band
       (102 cells)
     - global route: setup +0.062 ns (hit lane 0 input to its register);
       routed: setup +0.338 ns, hold +0.139 ns, 0 violations; longest
       connection from a stage register to the first cell on either side
       1,386 um

Sign-off of the top on step 4: the slack check failed in shift mode at
the slow corner, -0.020 ns from ``rst_n`` to ``u_eng0/rst_n``. The
functional ECO had buffered that 2.6 mm test-mode reset net for its length
with two ``sg13g2_buf_1`` cells (1.29 and 1.07 ns), since functional mode
leaves the reset untimed. The engine's views, now on sign-off-grade
parasitics, ask 0.538 ns of setup at that pin. The run's LVS stopped at the
engine, whose own report was not yet a pass. A new ECO stage
(``flow/common/eco_shift.tcl``) reads the shift constraints and sizes the
cells of shift paths under its margin: +0.260 ns to +1.101 ns on the flow's
extraction, two nets routed again, 0 violations. Sign-off of that layout
with ``--record`` gave SIGNOFF PASS, 30 checks with both goals: setup
+0.271 ns, hold +0.091 ns, shift +1.195 ns, IR drop 0.84%. The release
attempts r23 and r24 built this layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result
   * - 5
     - the floorplan check traces each bus register's bits through logic to
       the registers on either side, and holds banded cells to their bands'
       heights
     - on step 4: 1,965 um from stage 1 back to the distributor's head
       register ``head_route[7]``, whose target masks reach stage 1 through
       logic; the head registers stood with the rest of the distributor
   * - 6
     - the head registers join the distributor's band
     - routed: setup +0.481 ns, hold +0.199 ns, 0 violations; longest bus
       connection 1,437 um. Sign-off: the port-buffer check failed at
       ``rst_n``, whose first cell, the core reset's bypass multiplexer,
       setup repair in shift mode had moved onto the port
   * - 7
     - the shift stage buffers any input that meets logic again
       (4 buffers)
     - routed: setup +0.419 ns, hold +0.199 ns, shift +1.057 ns on the
       flow's extraction, 0 violations; longest bus connection 1,437 um.
       Sign-off with ``--record``: SIGNOFF PASS, 30 checks with both goals,
       setup +0.393 ns, hold +0.160 ns, shift +1.210 ns, IR drop 0.84%

Both levels' feed points for the IR-drop analysis were written again from
the top's layout (``make feed-points``), and ``make check-feed-points``
holds them to the final layouts (a copy with one point moved by 0.01 um
fails it).

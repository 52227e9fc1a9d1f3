Clean sign-off run (r12) and the test-mode reset budget (r13)
=============================================================

Run r12 was ``make THREADS=8 signoff`` in a fresh clone of commit 39f428f,
with an empty build folder and an empty home folder. It rebuilt both levels
from synthesis to GDS, ran the sign-off command on each and then the project
checks. It took about 50 minutes beside a CI run.

The engine came out equal to r7 in every figure and gave SIGNOFF PASS with 28
checks. The top came out equal to r11. Its run gave SIGNOFF FAIL on one check,
``record``, and every other check passed, DRC, LVS and the 26 of 30 mutants
among them::

    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL helix_finder (not signed off): 29 passed; failed: record

``record`` compares the run's main figures with ``runs/signoff.csv``, which
still held those of r9. Two had moved with the RTL of the tag and merge rules::

    excepted_endpoints: 9252, recorded as 9236 (within 0.02)
    synth_cells: 27626, recorded as 27068 (within 541)

The figures were recorded again from the top's full run on r13.

Two project checks failed. ``curl-check`` fails as listed in
``signoff/pending``. Flat timing in ``shift`` failed, which had passed in r9
(+0.212 ns) and r10e (+0.348 ns)::

    flat timing shift: setup -0.737 ns at slow, hold 0.115 ns at fast

The path is the test-mode reset from ``rst_n`` to the engines' registers,
which is bounded to one period. The top took 4.06 ns to reach ``u_eng0``'s
``rst_n`` pin through three weak inverters that timing repair had added on a
long wire, and the engine's bypass took 2.93 ns more with the recovery time::

    0.676    4.234 ^ rebuffer18118/Y (sg13g2_inv_2)
    0.733    4.967 v rebuffer18119/Y (sg13g2_inv_1)
    0.672    5.639 ^ rebuffer18120/Y (sg13g2_inv_1)
    0.286    6.507 ^ u_eng0/port_buffer_77/X (sg13g2_buf_8)
   -0.737   slack (VIOLATED)

The top's flow and its sign-off time the engines by their views, which are of
the functional mode and show no path from ``rst_n`` to the engines' registers
in test mode. The top therefore saw ample slack at the engine pins and did not
mind the slow wire. The top's shift constraints now end its share of the bound
at those pins, at 5.0 ns from the port including the input reference, which
leaves the engines' 2.93 ns and about 0.8 ns to spare. Run r13 rebuilt the top
from its clock tree stage with that constraint.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - flat timing, shift setup at slow
     - -0.737 ns
     - +0.717 ns
   * - flat timing, func setup at slow
     - +0.444 ns
     - +0.396 ns
   * - flat timing, hold at fast
     - +0.115 ns
     - +0.115 ns
   * - flow setup slack, func, slow
     - +0.422 ns
     - +0.255 ns

In flat timing the engines' pins are hierarchical, so the new constraint
matches no endpoint there (STA-3440, a warning), and the one-period bound alone
judges the whole path, as before.

Margins after r13
-----------------

The full sign-off run of r13 passed with little to spare at the slow corner:
+0.018 ns in ``func`` on ``hit1_data[15]`` into the lane's pin register, and
+0.015 ns in ``shift`` on the test-mode reset into ``g_port[1]``. Run r14 gave
the top's repair a setup margin of 0.3 ns (``func``) and 1.3 ns (``shift``),
up from 0.05 and 1.0, on the same netlist and floorplan.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off slack groups)
     - r13
     - r14
   * - setup, func, slow
     - +0.018 ns
     - +0.126 ns
   * - recovery, shift, slow (``rst_n``)
     - +0.015 ns
     - +0.115 ns
   * - flat timing, func and shift setup
     - +0.396, +0.717 ns
     - +0.372, +0.713 ns
   * - cell area
     - 983,664 um2
     - 985,158 um2

Second clean run (r15)
----------------------

Run r15 was ``make THREADS=8 signoff`` in a fresh clone of commit 800de8e, the
same way as r12. The engine came out equal to r7 and the top equal to r14.
Both levels gave SIGNOFF PASS, the top's ``record`` included::

    SIGNOFF PASS quad_engine: 28 passed
    SIGNOFF PASS helix_finder: 30 passed

The project checks passed, flat timing at +0.372 ns (``func``) and +0.713 ns
(``shift``), except ``curl-check``, which fails as listed in
``signoff/pending``, so ``make signoff`` still ends in an error.

Run 27: make signoff of release 1.2
===================================

``make signoff`` ran on a clean clone of commit 6b590d3 with an empty build
folder and 8 jobs, and took 4 hours 53 minutes. It ended:

.. code-block:: text

    listed misses: 2
    11 passed, 0 failed

    VERDICTS
    SIGNOFF PASS position_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    scripts: 11 passed, 0 failed

The flow, both ECO stages and the three GDS merges took 70 minutes. The final DEFs of the base, ECO 1 and ECO 2 are the same bit for
bit as those of run 26 (commit 3e08c07 with the same settings), so the
figures recorded in ``runs/signoff.csv`` from run 26 describe this layout.

Base revision
-------------

.. code-block:: text

    PASS  bench        16 of 16 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  slack        45 of 45 items passed, 769 s
    PASS  clocks       16 of 16 items passed, 1156 s
    PASS  power        4 of 4 items passed, 1177 s
    PASS  ir           2 of 2 items passed, 1406 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  lvs          11 of 11 items passed, 2615 s
    PASS  drc          3 of 3 items passed, 4339 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=8.9365e+05 ... power_mw=207.49 period_ns=9.615
      setup_slack_ns=0.14668 hold_slack_ns=0.089338 ...
    SIGNOFF PASS position_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Coverage 98.98% of lines and 98.42% of branches, mutants 27 of 30 and 19 of
20 (survivors 3, 10, 32 and 98, as in run 23), static IR drop 0.53% on
each rail. The goals: frame period 3,721 cycles, die 6.997 mm2, power
207.49 mW against 222, cell area 893,650 um2 against 909,886.

ECO 1
-----

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 863 s
    PASS  lvs          11 of 11 items passed, 2484 s
    PASS  drc          3 of 3 items passed, 3942 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The goals: 222 cells added (limit 250) and 115 moved (limit 858) by
sign-off's count, power 207.97 mW against 223. Setup +0.282 ns, hold
+0.089 ns, IR drop 0.53%.

ECO 2 (revision B)
------------------

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 695 s
    PASS  lvs          11 of 11 items passed, 2520 s
    PASS  drc          3 of 3 items passed, 4931 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=8.9846e+05 ... power_mw=208.04 period_ns=9.615
      setup_slack_ns=0.3093 hold_slack_ns=0.089498 ...
    SIGNOFF PASS position_decoder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The goals: 24 cells added and 100 moved by sign-off's count, power
208.04 mW against 223. Coverage 98.99% and 98.43%, mutants 27 of 30 and 19
of 20, IR drop 0.53%.

Project scripts
---------------

.. code-block:: text

    PASS scan-shift (5 s)
    PASS reset-x (3 s)
    PASS check-floorplan (7 s)
    PASS clock-report (37 s)
    PASS route-overflow (2 s)
    MISS (listed in signoff/pending) utilization (5 s)
    PASS eco1-count (10 s)
    PASS eco2-count (10 s)
    MISS (listed in signoff/pending) eco-overflow (4 s)
    PASS eco1-equiv (30 s)
    PASS eco2-equiv (32 s)
    PASS views-check (376 s)
    PASS views-eco2 (351 s)

The clock report gives the mean insertion delay of clk minus axi_clk as
-0.013 ns at the slow corner and +0.007 ns at the fast one. The project's
ECO count gives ECO 1 224 cells added and 115 moved (limits 250 and 853),
ECO 2 24 and 100 (limits 250 and 855). ECO 1's global routes leave 132 and
164 gcell edges over the adjusted capacity and ECO 2's 0 and 96, as in run
26, and the utilization stays at 60.05% on the placed scan netlist. Both
stand in ``signoff/pending``. The hand-off views of both revisions were
rebuilt and read back; their figures are in the integration notes and equal
those that the same check gave on run 26's layouts.

Power by kind
-------------

``make power-report`` on this run's base (sign-off's per-instance power at
tt_025C_1v80, the cells' origin from the flow's stage databases), against
release 1.1 rebuilt in run 21. The SRAMs' fixed part is the 5 mW a macro
that the limits add. Revision B's split was not produced, because the
report matches cells by name and the ECO layouts have no stage databases;
its total is 208.04 mW.

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - release 1.1 (run 21)
     - release 1.2 (run 27)
   * - SRAM macros, Liberty
     - 66.96
     - 14.07
   * - SRAM macros, fixed
     - 70.00
     - 70.00
   * - registers
     - 44.87
     - 44.46
   * - clock tree
     - 35.18 (1,921 cells)
     - 36.20 (2,367 cells)
   * - timing-repair rebuffers
     - 26.91 (22,553 cells)
     - 25.54 (23,004 cells)
   * - synthesized logic
     - 15.07
     - 14.60
   * - other repair buffers
     - 2.69
     - 2.16
   * - clock gates
     - 0.33
     - 0.46
   * - total
     - 262.04
     - 207.49

The correlator draws 85.67 mW with its tree and buffers. Registers see 57.9%
of the run's clock edges on average.

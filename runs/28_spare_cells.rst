Runs 28 and 29: spare cells in the base
=======================================

The base gained a stage after global placement that adds spare groups (see
the specification, *Spare cells*): 130 groups of 21 spares and a tie,
2,730 spare cells and 130 tie cells, 23,260 um2. Both runs took the flow from
the spare stage to GDS on the release 1.2 placement and ran ECO 1 and ECO 2
again on the result. Run 28 kept the groups off the box where 150 of ECO 1's
224 cells land on release 1.2's base (x 750 to 900 um, y 1,200 to 1,300 um).

ECO 1 then ended 0.180 ns short of setup at the slow corner, on the four
entry registers of the compare, where release 1.2's ECO 1 kept +0.159 ns.
The base's compare entry paths had kept 1.19 ns of setup slack in place of
1.40 ns: groups stood at the box's east edge, between ECO 1's cells and the
entry registers near x 960 um, and beside the box's north edge. Run 29 keeps
the groups out of x 720 to 1,010 um, y 1,160 to 1,330 um, which takes in the
entry registers.

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports, slow corner)
     - release 1.2 (run 27's build)
     - run 28
     - run 29
   * - base setup slack after routing
     - +0.054 ns
     - +0.030 ns
     - +0.343 ns
   * - compare entry paths, base
     - 1.40 ns
     - 1.19 ns
     - 1.32 ns
   * - ECO 1 setup slack
     - +0.159 ns
     - -0.180 ns
     - +0.188 ns
   * - ECO 1's global-route edges over, by session
     - 132, 164
     - 119, 126
     - 129, 152, 28
   * - base global-route edges over
     - 0
     - 0
     - 0

The compare's density in the box x 680 to 1,240 um, y 1,130 to 1,390 um
(``make spare-report``), spares and ECO 1's cells counted:

.. code-block:: text

    release 1.2 base   34.0% of the box, densest 100 um window 39.7%
    release 1.2 ECO 1  35.7% of the box, densest 100 um window 45.9%, 50 um window 73.8%
    run 29 base        34.8% of the box, 0.6% of it spares, densest 100 um window 40.0%
    run 29 ECO 1       36.3% of the box, 0.6% of it spares, densest 100 um window 47.3%, 50 um window 73.1%

So the compare keeps within the plan's 60% in every 100 um window. ECO 1's
own cells pack one 50 um window to 73%, as they did on release 1.2.

Run 29 is the candidate. Its ECO 1 adds 222 cells and moves 30 of the base's
87,712 placed cells by the project's count (``make eco1-count``), so the
moved limit is 877. Both ECO stages ended with "2860 spare cells as in the
start". The spare stage joined 125 spare flops to chains of clk, which now
hold 916 to 927 flops, and five to the axi_clk chain, now 109. The spare
report gives the distance from each register to its nearest group as a
median of 73 um, 125 um at the 95th percentile; the bank wrappers' capture
registers next to the macros in the map row lie up to 1,034 um from one.

The flow from the spare stage to GDS took about 8 minutes on this machine.
Run 29 built at 6 and at 4 threads gave the same layout, since the final DEFs
compared equal. Nothing was signed off in these two runs; run 31 does that.

Run 26: the clock balance with the memory gates
===============================================

The first release 1.2 candidate (commit cd1ef0e, run 23) left clk 0.184 ns
before axi_clk at the slow corner after routing, against the project's
0.1 ns bound. The tree stage balances the two trees with delay cells at the
axi_clk pin, aiming axi_clk 0.3 ns late on the placement estimates, because
routing added 0.32 ns more to the long clk tree than to axi_clk's in
release 1.1. With the memory gates' tree it adds about 0.22 ns:

.. list-table::
   :header-rows: 1

   * - clk minus axi_clk, slow corner (ns)
     - release 1.1 (run 21)
     - run 23's layout
     - aim -0.15 (this run)
   * - after the delay cells
     - -0.287 (5 cells)
     - -0.351 (8 cells)
     - -0.199 (7 cells)
   * - end of the tree stage
     - -0.311
     - -0.404
     - -0.237
   * - routed, ``make clock-report``
     - +0.012
     - -0.184
     - -0.013 (fast +0.007)

We built a copy of commit b25a424 with the aim at -0.15 ns to GDS and ran
sign-off's slack, clocks and electrical checks on it:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 442 s
    PASS  slack        45 of 45 items passed, 443 s
    PASS  clocks       16 of 16 items passed, 707 s
    figures: period_ns=9.615 setup_slack_ns=0.14668 hold_slack_ns=0.089338

Both route stages ended with no gcell edge over (18 rounds, then 1 and 0),
every detailed route with no violation, and the project's clock report
passed. The cells came to 893,646 um2 without taps, 0.8% under release
1.1's 900,878, where run 23's layout had 918,472: the hold repair took 2,939
cells against 3,526, and timing repair on data paths 105,335 um2 against
113,176. The tree itself kept its 2,367 cells. So the area moved with the
layout as a whole, not with a cause that this change removed, and the
margin of about 16,000 um2 under the 1% bound is what guards it.

The sign-off setup slack fell from +0.403 to +0.147 ns, on the lattice
fitter's indexer, with the flow reading +0.054 ns.

The ECO stages on this base: ECO 1 added 224 cells and moved 115 (limits 250
and 853 by the project's count), with +0.159 ns in the flow, and ECO 2 added
24 and moved 100, with +0.218 ns. They left 132 and 164 gcell edges over
before ECO 1's two detailed routes and 0 and 96 before ECO 2's. The
equivalence of the base's final netlist with the RTL passed.

Commit 3e08c07 takes the aim. The figures that sign-off's record check
compares were taken on this copy's three configurations with ``signoff run
--only size,bench,placement,routing,slack,exceptions,power --record``, which
writes ``runs/signoff.csv`` (release 1.1's timed endpoint counts stay, 0.07%
off). Sign-off's power there: 207.49 mW base, 207.97 mW ECO 1, 208.04 mW ECO
2 (revision B); setup +0.147, +0.282 and +0.309 ns; hold +0.089 ns in all
three; cell area 893,646, 897,310 and 898,460 um2. The equivalence of each
revision's final netlist with its RTL passed (``make equiv``, ``make
eco1-equiv``, ``make eco2-equiv``), and CI on a clean clone of commit
3e08c07 passed 23 checks with one listed miss, the utilization, in 23
minutes.

``runs/layout.png`` is this copy's GDS, drawn by ``make picture``
(``flow/picture.py``).

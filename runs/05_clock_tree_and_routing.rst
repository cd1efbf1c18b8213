Clock trees and routing
=======================

The first routed layout (commit 93db40d), at eight orientations with the
synthesis trade-off of run 04. It took several runs of the clock, route and
detailed-route stages, each of which decided something.

Clock trees. With clock buffers alone, clk came out at 4.9 to 5.1 ns of
latency and axi_clk about 2.3 ns earlier, so paths between the two domains
missed by 0.78 ns and hold repair wanted over 2,500 buffers. The tree now
takes the tool's cell choice, a 150 ps skew limit and delay cells at the
axi_clk pin until the two mean arrivals agree: -0.11 ns apart at the slow
corner and +0.07 ns at the fast one.

Global routing. The first global route had 13,420 gcell edges over the
adjusted capacity, inside the tiles in the west of the correlator band and
at the mouth of the channel between F3 and the log banks, which the lattice
fitter had filled. One site of padding on tile cells and soft blockages in
the F3/L0 and F7/L1 channels and the edge strips brought it down. Two sites
of padding, or a density of 0.42, pushed logic out of the band, and 1,100 to
2,500 nets then had to cross the frame rows. With the layer adjustments at
0.45, 0.35, 0.1 and 0.1, 1,291 edges stayed over, yet the detailed router
closed in five iterations from 7,189 violations to none, so the adjustments
were lowered to 0.3, 0.25, 0.05 and 0.05.

The router's last report gave 1,260 gcell edges over the adjusted capacity
by 1,295 tracks, all with free tracks (``tools/excerpts/run05_route.txt``).

Repair after routing. Extraction read the tiles' tree paths 0.38 ns later
than the global-route estimate (-0.297 ns), so the route-stage repair keeps
0.4 ns of setup margin.

First sign-off of the layout checks. Slack failed only in scan mode, from
rst_n through the synchronizer bypass (-3.89 ns recovery, -3.23 ns setup
against the 8 ns bound), and electrical failed on 27 slews up to 1.48 ns on
nets routed round the SRAM rows and loaded by antenna diodes. test_mode is
now left free in the flow, so that these paths are repaired with the rest,
and the detailed stage repairs on extracted wires and reroutes the nets that
changed. One rst_n path to a clock-gate enable stayed at -0.31 ns until the
reset pins moved next to the clocks at the middle of the west edge.

.. code-block:: text

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        (setup +0.388 ns, hold +0.088 ns)
    PASS  clocks, routing

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - final run
   * - overflow (edges over adjusted capacity)
     - 13,420
     - 1,260 (all with free tracks)
   * - router DRC
     - 7,189 in the first pass
     - 0
   * - setup at ss_100C_1v60 (extracted)
     - -0.297 ns
     - +0.342 ns (flow), +0.388 ns (sign-off)
   * - hold at ff_n40C_1v95
     - 
     - +0.101 ns (flow), +0.088 ns (sign-off)
   * - cells with taps, without fill
     - 
     - 125,097 (946,426 um2)
   * - utilization
     - 
     - 59.7% placed, 60.7% final

Open: the overflow against the adjusted capacity is not zero, which the
specification asks for. The compare's setup slack is 0.761 ns against the
1 ns target; run 06 gives synthesis more margin there. One antenna net into
an SRAM pin (met3, ratio 831 against 400) failed sign-off once and passed on
the next run, which the flow's own check did not see.

Second whole sign-off
=====================

The layout of this run was built by the CI script from a fresh clone of
commit 906076f (the flow of commit 5f0a738 differs from it only in a
comment): the 872 um correlator band of run 07, and2_0 barred in synthesis
and placement. The whole sign-off ran on it with ``--record``.

.. code-block:: text

    PASS  bench       16 of 16     PASS  slack       45 of 45
    PASS  coverage     3 of 3      PASS  clocks      16 of 16
    PASS  mutants      2 of 2      PASS  gatesim     24 of 24
    PASS  equiv, rtl, crossings, structure, grid, macros, placement
    PASS  power, ir, routing, antenna, sdc, constrained, exceptions
    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 4 pins over; worst antload198/A
          0.8088 ns (at most 0.75), clkbuf_11_10_0_clk/A 0.8088 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - setup slack, func, ss_100C_1v60
     - +0.388 ns
     - see runs/signoff.csv
   * - compare stage setup slack (flow's extraction)
     - 0.761 ns
     - 1.381 ns
   * - global-route overflow after the route stage
     - 1,260 edges
     - 1,145 edges (5 after the detailed stage's re-route)
   * - cells with taps, utilization
     - 125,097, 60.7%
     - 130,645, 60.9%

The electrical miss is four slews of 0.809 ns against the SDC's 0.75 ns, on
a clock buffer input and an antenna repeater. No repair runs on the routed
database yet, which is the next fix (an ECO stage on the routed database).
The clock trees passed sign-off's clocks check, but the project's clock
report finds the two trees' mean insertion delays 0.800 ns apart at the slow
corner, against its own 0.1 ns target; every path between the two clocks
meets setup and hold.

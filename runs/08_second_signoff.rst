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
    PASS  lvs         11 of 11     PASS  goals        1 of 1
    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 4 pins over; worst antload198/A
          0.8088 ns (at most 0.75), clkbuf_11_10_0_clk/A 0.8088 ns
    OPEN  drc          3 of 4 items passed
          fail rule/npc.2: 30 of 'npc.2 : min. npc spacing ...' [open]
    FAIL  record       nothing fails under the pending row for the record
          (14 figures were written to runs/signoff.csv)
    SIGNOFF FAIL position_decoder (not signed off): 27 passed;
          failed: electrical, record; open: drc

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - setup slack, func, ss_100C_1v60
     - +0.388 ns
     - +0.319 ns
   * - hold slack, ff_n40C_1v95
     - +0.088 ns
     - +0.093 ns
   * - setup slack, scan, ss_100C_1v60
     - +1.411 ns
     - +0.546 ns
   * - npc.2 markers
     - 39
     - 30
   * - static IR drop
     - 0.65%
     - 0.59% (10.6 mV)
   * - power at typical
     - 255.5 mW
     - 265.1 mW (137 mW in the SRAMs, an estimate)
   * - placed cells, synthesized cells
     - 80,441, 54,321
     - 85,833, 54,522
   * - lines and branches covered
     - 98.4%, 97.4%
     - 99.0%, 98.2%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - compare stage setup slack (flow's extraction)
     - 0.761 ns
     - 1.381 ns
   * - global-route overflow after the route stage
     - 1,260 edges
     - 1,145 edges (5 after the detailed stage's re-route)
   * - cells with taps, utilization
     - 125,097, 60.7%
     - 130,645, 60.9%

The electrical and record failures were the run's own: the slew row joined
``signoff/pending`` while the run was going, and the record row was there for
a file that the run itself wrote, so it is removed now. The npc.2 markers
still sit beside and2_0 cells, which hold repair after the tree chooses.

The electrical miss is four slews of 0.809 ns against the SDC's 0.75 ns, on
a clock buffer input and an antenna repeater. No repair runs on the routed
database yet, which is the next fix (an ECO stage on the routed database).
The clock trees passed sign-off's clocks check, but the project's clock
report finds the two trees' mean insertion delays 0.800 ns apart at the slow
corner, against its own 0.1 ns target; every path between the two clocks
meets setup and hold.

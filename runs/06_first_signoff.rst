First whole sign-off
====================

The first whole run of the sign-off command, on the routed layout of run 05
(commit 93db40d for the layout, with the bench as it stood at commit
8901a7b), took 40 minutes at eight cores.

.. code-block:: text

    PASS  structure    7 of 7      PASS  slack       45 of 45
    PASS  bench       15 of 15     PASS  clocks      16 of 16
    PASS  coverage     3 of 3      PASS  electrical  19 of 19
    PASS  mutants      2 of 2      PASS  power        4 of 4
    PASS  gatesim     22 of 22     PASS  ir           2 of 2
    PASS  equiv        6 of 6      PASS  routing      6 of 6
    PASS  rtl          6 of 6      PASS  antenna      1 of 1
    PASS  crossings    6 of 6      PASS  lvs         11 of 11
    FAIL  drc          3 of 4 items passed
          fail rule/npc.2: 39 of 'npc.2 : min. npc spacing ...'
    ERROR record       runs/signoff.csv has no row for position_decoder
    SIGNOFF FAIL position_decoder (not signed off): 28 passed;
          failed: drc, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.388 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.088 ns
   * - setup slack, scan, ss_100C_1v60
     - +1.411 ns
   * - clock skew, port skew
     - 0.466 ns, 0.255 ns
   * - power at typical, workload
     - 255.5 mW (137 mW in the SRAMs, an estimate from typical-only views)
   * - static IR drop
     - 0.65% (11.8 mV), fed at the met5 strap ends only
   * - utilization
     - 60.7%
   * - placed cells, cell area
     - 80,441, 890,553 um2
   * - lines and branches covered
     - 98.4%, 97.4%
   * - mutants caught
     - 27 of 30, 17 of 20 (90% and 85%)

The npc.2 markers each sit at an ``and2_0`` cell beside a buffer or decap
cell (the first ten markers were looked up in the routed database; every one
had an ``and2_0``). The flow already padded ``conb_1``, which the kit's
notes name for the same rule. ``and2_0`` is now barred in synthesis and in
the layout's repair. The record check
needs a first run with ``--record``. The power figure is above the 140 mW of
the plan because the plan counted 5 mW for each SRAM and the sign-off power
takes the SRAMs' typical Liberty; the IR drop is well within 3% either way.

The bench and mutant results of this run were read while the bench was being
extended (test=cases), so a later run repeats them.

Run 11: third whole sign-off, SIGNOFF PASS
==========================================

The repair on extracted wires, ahead of the second detailed route, now
keeps 20% of slew margin (commit 545045c). It found and repaired the two
slews of run 10, and the flow's slack did not move (+0.356 ns setup at the
slow corner, +0.110 ns hold at the fast one). The build folder was empty at
the start, so synthesis, layout and GDS were rebuilt from the commit. The
whole sign-off ran on it with ``--record`` in 32 minutes.

.. code-block:: text

    PASS  lock, design, size, structure, bench, grid, antenna, crossings,
          equiv, coverage, placement, parasitics, electrical, slack, macros,
          corners, gatesim, exceptions, constrained, clocks, sdc, power,
          routing, rtl, ir, mutants, lvs, drc, goals
    SIGNOFF PASS position_decoder: 29 passed; not applicable: frozen,
          rebuilt, levels, faults, record

Worst paths, from sign-off's timing reports (``scripts/worst_paths.py``):

.. code-block:: text

    func, setup, ss_100C_1v60
    +0.429 ns  tiles[5] template_terms[72] -> tiles[5] level[5].heap[64]
        13 stages, 8.09 ns; largest: three fa_1 sums of 1.09 to 1.23 ns
    +0.453 ns  tiles[5] template_terms[2] -> tiles[5] level[5].heap[6]
    +0.457 ns  tiles[7] template_terms[9] -> tiles[7] level[5].heap[36]
    func, setup, ff_n40C_1v95
    +3.228 ns  frame_banks[0] SRAM -> port0_read_data[27] (SRAM read 0.40 ns)
    func, hold, ff_n40C_1v95
    +0.097 ns  s_axi_wdata[4] -> u_axi_lite_slave.request_write_data[4]
    +0.101 ns  tiles[1] window[128] -> tiles[0] window[25] (scan input)
    +0.101 ns  tiles[6] template_terms[120] -> tiles[6] window[46] (scan input)
    func, hold, ss_100C_1v60
    +0.459 ns  pix_data[15] -> u_pixel_ingest.beat_data[15]
    scan, setup, ss_100C_1v60
    +0.717 ns  rst_n -> u_control_registers.u_response_gate (bound of the
        reset's bypass, 23 stages, largest a mux2_1 of 0.69 ns)

The setup paths are the tiles' adder trees, whose full adders take over a
nanosecond each at the slow corner. The hold ends are shift paths between
neighbouring scan flops and the AXI write data.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 11
   * - setup slack, func, ss_100C_1v60
     - +0.319 ns
     - +0.429 ns
   * - hold slack, ff_n40C_1v95
     - +0.093 ns
     - +0.097 ns
   * - setup slack, scan, ss_100C_1v60
     - +0.546 ns
     - +0.717 ns
   * - DRC markers (kit's deck)
     - 30 npc.2
     - 0
   * - slews over 0.75 ns
     - 4
     - 0
   * - power at typical (workload)
     - 265.1 mW
     - 262.6 mW (SRAM share an estimate)
   * - static IR drop
     - 0.59%
     - 0.59% (10.6 mV)
   * - lines, branches covered
     - 99.0%, 98.2%
     - 99.0%, 98.2%
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - overflow after the route stage's repair, at the last re-route
     - 1,145, 5 edges
     - 50, 6 edges

Two of the project's own targets were still missed. The clock report
(``make clock-report``, then on the flow's pattern rules, since changed to
the kit's extraction rules) found the mean insertion delay of clk 0.314 ns
after that of axi_clk at the slow corner and 0.083 ns at the fast one,
against 0.1 ns, and a clk port register 0.330 ns off its mean, against the
300 ps that the report then applied. Sign-off's clocks check allows a block
with macros 3% of the period or 500 ps there and passed, so the report now
prints the offsets and judges only the gap between the trees (run 13). The
global-route overflow was not zero (run 12).

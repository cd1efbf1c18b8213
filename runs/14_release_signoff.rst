Run 14: release sign-off of both revisions
==========================================

``make signoff`` ran in a fresh clone of commit 11137f7 with an empty build
folder. It synthesized the base and both ECO revisions, built the base
layout to GDS (the same DEF as run 13, byte for byte), applied the two ECO
stages, ran the whole sign-off on each configuration one at a time, and then
the project's scripts. It took two hours on 15 cores, most of it in the
three sign-off runs (about 35 minutes each, DRC the longest check).

.. code-block:: text

    VERDICTS
    SIGNOFF PASS position_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    scripts: 6 passed, 0 failed (listed misses: 2)

    MISS (listed in signoff/pending) route-overflow
        FAIL route: 59 gcell edges over the adjusted capacity
        FAIL route_detail: 2 gcell edges over the adjusted capacity
    MISS (listed in signoff/pending) utilization
        note utilization 59.99% of the core (cells 897062 um2, macros 3232931 um2), start 53% not met

The lock check reads as not applicable in the clone, which lies outside the
folder that holds the locked limits. In the working checkout it passed on
the same limits file (run 13). Sign-off's record check compared every
configuration's figures with the ones that run 13 recorded and passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - tie hold (ECO 1)
     - revision B (ECO 2)
   * - setup slack, func, ss_100C_1v60
     - +0.521 ns
     - +0.392 ns
     - +0.358 ns
   * - setup slack, scan, ss_100C_1v60
     - +0.761 ns
     - +0.756 ns
     - +0.752 ns
   * - hold slack, ff_n40C_1v95
     - +0.088 ns
     - +0.088 ns
     - +0.089 ns
   * - placed cells
     - 83,243
     - 83,470
     - 83,496
   * - cells added, moved (sign-off's frozen table)
     - n/a
     - 223, 38
     - 26, 27
   * - cells added, moved (``make eco1-count``, ``eco2-count``)
     - n/a
     - 227, 38 (limits 250, 832)
     - 26, 27 (limits 250, 834)
   * - power at typical, workload
     - 262.0 mW
     - 262.5 mW
     - 262.5 mW
   * - static IR drop
     - 0.59% (10.6 mV)
     - 0.59% (10.6 mV)
     - 0.59% (10.6 mV)
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - clock slew at typical, worst
     - 110 ps
     - 111 ps
     - 111 ps
   * - lines, branches covered
     - 99.0%, 98.4%
     - 99.0%, 98.4%
     - 99.0%, 98.4%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

For the first ECO the project's count of added cells reads four more than
sign-off's frozen table. Both are under the limit of 250, by 23 and 27
cells. The cell lists that sign-off writes of the start and the final
layout, read after the run, give the cause: the four are the antenna diodes
that the ECO's antenna repair added (ANTENNA_45 to ANTENNA_48). The
project's count takes them as added cells and sign-off's table leaves them
out. The other 223 added cells are the same in both.

Worst paths (``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

    base, func, setup, ss_100C_1v60
    +0.521  tiles[1] template_terms[79] -> tiles[1] level[5].heap[56]   13 stages, fa_1 sums of 1.15 to 1.28 ns
    +0.555  tiles[2] template_terms[22] -> tiles[2] level[5].heap[25]
    +0.558  tiles[1] template_terms[91] -> tiles[1] level[5].heap[74]
    base, func, setup, ff_n40C_1v95
    +3.193  frame_banks[0] SRAM -> port0_read_data[27]                  SRAM read 0.40 ns (typical view)
    +3.217  frame_banks[3] SRAM -> port0_read_data[5]
    +3.250  frame_banks[3] SRAM -> port0_read_data[13]
    base, func, hold, ff_n40C_1v95
    +0.088  s_axi_wdata[24] -> u_axi_lite_slave.request_write_data[24]  input delay cell 0.16 ns
    +0.090  s_axi_wstrb[0] -> u_axi_lite_slave.request_write_strobe[0]
    +0.090  s_axi_rready -> u_axi_lite_slave.s_axi_arready
    base, func, hold, ss_100C_1v60
    +0.429  s_axi_rready -> u_axi_lite_slave.ar_held
    +0.432  pix_data[15] -> u_pixel_ingest.beat_data[15]
    +0.459  s_axi_rready -> u_axi_lite_slave.s_axi_arready
    base, scan, setup, ss_100C_1v60
    +0.761  rst_n -> u_window_decoder.u_clock_gate (bound of the reset's bypass, 21 stages)
    revision B, func, setup, ss_100C_1v60
    +0.358  u_correlator.compare_score[45] -> u_correlator.entry[0]     24 stages, through eco1_held_tie (0.66 ns)
    +0.389  u_correlator.compare_score[45] -> u_correlator.entry[1]
    +0.406  u_correlator.compare_score[45] -> u_correlator.entry[2]
    revision B, func, hold, ff_n40C_1v95
    +0.088  s_axi_wdata[24] -> u_axi_lite_slave.request_write_data[24]

The base's setup is set by the tiles' adder trees. With the tie hold the
worst path moves into the compare, through the new tie detection, as the
specification's compare reserve foresaw. Hold is set by the AXI inputs at
the fast corner in every revision.

After the run, ``make eco1-equiv`` and ``make eco2-equiv`` joined the
scripts of ``make signoff`` (commit 7647edd). They ran on the same layouts
in the working checkout, and the routed netlist of each ECO revision was
proved equal to its patched RTL.

Not run here: the hand-off views, which ``make views`` and ``make
views-eco2`` built and checked in the working checkout from the same layouts
(run 13).

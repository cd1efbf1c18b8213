First synthesis and sizing
==========================

The first synthesis of the whole RTL ran at seven orientations, the plan's
likely value, at ss_100C_1v60 and 9.615 ns with the layout estimate.

.. code-block:: text

    cells 48681
    registers 12331
    area 3766688.091
    worst slack -2.2404
    u_correlator.tiles[0].u_tile     3257 cells   739 flops

Every tile kept its hierarchy and its 512 window registers (739 flops a tile:
512 window, 128 template, 99 tree and score), so the broadcast that the
design review warned of (R13) did not come back. The slack is the tool's
estimate with ideal clocks and fan-out wires, before any repair.

Cause and decision. The tiles are about half the plan's 6,700 cells, and the
whole block is about 57% of the 85,000 planned cells. Eight orientations,
the most that the first ECO's 3-bit history register allows, come nearest,
so ORIENTATIONS is 8 from here on. The block stays below the planned size,
because no logic is added to reach a size.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 01 (7 orientations)
   * - cells a tile
     - 6,700
     - 3,257
   * - synthesized cells
     - 83,000
     - 48,681
   * - placed cells (without taps)
     - 85,000
     - 67,677 (run 02)

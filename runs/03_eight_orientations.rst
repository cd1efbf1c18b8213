Eight orientations and shorter stages
=====================================

With ORIENTATIONS at 8 and the tile, CORDIC and multiplier stages shortened
(commit f1faf21), placement still missed by more than before.

.. code-block:: text

    wns max -0.915
    map_banks[0].u_bank           1 endpoints, worst -0.915 ns
    u_correlator.tiles[7].u_tile 48 endpoints, worst -0.562 ns
    u_lattice_fitter.u_indexer    3 endpoints, worst -0.255 ns
    compare slack 0.585 ns from 96 registers (at least 1.0 ns)

The synthesis log explains it:

.. code-block:: text

    [FLOW-040] ... the clock of 9.61 ns is missed by 2.20 ns, at clk, by an
    estimate of the layout
    [FLOW-042] the clock is out of reach, so gatesyn aims at what is in reach

Its worst path was an 18-stage nand2 ripple chain in the fitter's sums. With
the clock judged out of reach, every path was built for area, the tiles'
trees and the compare included, and placement repair could size cells but
not restructure them. The 1.2 ns margin on the compare did not hold either.

Fix: synthesis with a free period and a trade-off (run 04).

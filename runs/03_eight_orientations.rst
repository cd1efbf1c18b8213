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

The synthesis log explains it. Synthesis estimated that the 9.61 ns clock
was missed by 2.20 ns, judged the clock out of reach, and then aimed only at
what it could reach (the log lines stand in the tools folder's excerpt of
run 03).

Its worst path was an 18-stage nand2 ripple chain in the fitter's sums. With
the clock judged out of reach, every path was built for area, the tiles'
trees and the compare included, and placement repair could size cells but
not restructure them. The 1.2 ns margin on the compare did not hold either.

Fix: synthesis with a free period and a trade-off (run 04).

Run 15: where the global router stops, and padding in crowded gcells
=====================================================================

Runs 09, 10 and 12 left 50 to 59 gcell edges over the adjusted capacity after
the route stage's repair, each by one track. We looked at where the router
ends its rounds and at what the crowded gcells hold, then tried a fourth kind
of fix, local padding. Every trial started from the tree-stage database of
commit 11137f7 (the layout of runs 13 and 14) and ran the route stage's
global route with its layer adjustments and 100 rounds, without the repair
that follows it in the flow.

The router's rounds
-------------------

The first routes overflow 21,168 edges. After the first rip-up no edge lacks
physical tracks, and each further round about halves the overflow: 4,409,
1,443, 552, 238, 140 and 79 edges. The router then ends on its own in round
6 of 100, with every edge that is over the adjusted capacity still holding
free tracks (log lines in ``tools/excerpts/run15_route.txt``). The 79 edges
are 0.01% of the die's gcell edges, and the busiest area is at 104% of what
the router reckons detailed routing can fill.

The same placement, routed again with another random draw of net order and
capacities (``set_global_routing_random -seed`` 1, 2 and 3), ended at 66, 59
and 69 edges. Routing without timing weights (``-critical_nets_percentage
0``) ended at 53. So the count at the router's stop moves by about 25 edges
from draw to draw, and none of the draws comes near zero. We also tried to
have the router take the 853 signal nets through crowded edges again, by
reconnecting one load pin of each inside an incremental session, three
times. The routes came back unchanged, at 79 edges.

The crowded gcells
------------------

We counted cell area and pins in each 6.9 um gcell of the placement. Of the
78 gcells named in the congestion report, the median holds 0.34 pins per
um2, against 0.21 over all 57,218 gcells that hold a cell, and 17 stand
above the 90th percentile. Most crowded gcells are therefore only somewhat
busier than their neighbours, and the overflow comes mainly from nets that
pass through, in the lattice fitter (x 2,215 to 2,280 um), the east tiles of
the correlator band and the channel mouths beside the frame rows.

Padding in crowded gcells
-------------------------

The fourth kind of attempt gave the cells in the crowded gcells one or two
free sites on each side, legalised, and routed again, three rounds in a
row, each round taking the crowded gcells of the route before it.

.. list-table::
   :header-rows: 1

   * - padding
     - cells padded per round
     - edges over after rounds 1, 2, 3
     - setup, slow corner, on the last global routes
   * - none (flow)
     - 0
     - 79
     - -0.001 ns
   * - 1 site, crowded gcells only
     - 104 to 151
     - 83, 59, 71
     - -0.026 ns
   * - 1 site, crowded gcells and their neighbours
     - 907 to 1,034
     - 65, 61, 58
     - -0.068 ns
   * - 2 sites, crowded gcells and their neighbours
     - 902 to 1,034
     - 66, 77, 67
     - -0.036 ns

Every result lies within the spread of the random draws, and the padding
cost 25 to 67 ps of setup slack on the global routes, ahead of the route
stage's repair. Not adopted.

Conclusion
----------

Four kinds of attempt (no rows in the bank gaps, repair margins before
routing, routability-driven placement, padding in crowded gcells) each left
50 to 80 edges over the adjusted capacity. The count is set by where the
router ends its rounds, with free tracks left on every edge that is over,
and the detailed router then finishes with no violation. The miss stays in
``signoff/pending`` with run 13's figure.

Not tried: lower layer adjustments, which would change what is measured, and
a larger core, which the locked die cap does not allow.

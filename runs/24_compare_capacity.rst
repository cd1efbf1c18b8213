Run 24: how full the base's global routes are in the compare
=============================================================

The ECO stages leave gcell edges over the adjusted capacity in one box of
the compare (x 1,180 to 1,277 um, y 1,042 to 1,111 um, run 19). We read how
full the base revision's own global routes are there, on release 1.2's
base (commit cd1ef0e, the databases of run 22's rebuild), with ``make
route-capacity``. It opens a database read-only, runs a global route
session that changes nothing, and takes each gcell edge's usage and
capacity per layer, with the blockage from a second session that routes no
nets. A band box of the same size at the band's mid-height, about 600 um
west and 300 um north of the compare, and the whole core stand beside it.

.. list-table:: Route stage (``route.odb``), edges not blocked by macros
   :header-rows: 1

   * - region, layer
     - edges
     - at 100%
     - at 90% or more
     - mean usage
   * - compare, met2
     - 140
     - 29
     - 32
     - 0.796
   * - compare, met3
     - 140
     - 5
     - 5
     - 0.667
   * - compare, met1 / met4
     - 140
     - 0 / 0
     - 0 / 0
     - 0.542 / 0.419
   * - band, met2
     - 140
     - 1
     - 2
     - 0.649
   * - core, met2
     - 77,203
     - 11,895
     - 15,594
     - 0.575

No edge is over anywhere. The compare's met2 is the tight layer: a fifth
of its edges sit exactly at the adjusted capacity after the route stage's
rounds, against one edge in the band box. The layer adjustments there are
met1 0.30, met2 0.25, met3 and met4 0.05, and cell pins and the grid's met4
straps take the adjusted capacity down to 7 to 11 tracks on met1 and met2
and 3 to 8 on met3 and met4.

The ECO does not start from these routes. On ``final.odb`` the session takes
each net's usage from its detailed wires, and the compare's means fall to
0.57 to 0.63 with 3 met2 edges at 90% or more and none at 100%. Our
reading, not checked here, is that the ECO's sessions, which route the new
nets and the nets that the patch touches globally again, meet the compare's
met2 as full as the route stage left it, which would point the next attempt
at met2 in the compare rather than at the new cells' placement.

The script fails on a missing database, a malformed box, a box outside the
core (seen), a box with no gcell centre, and a no-nets session that blocks
more than the session uses on over 1% of the core's open edges. Not read:
the usage after the ECO's own steps (fill removal, the patch), so the
ECO's edges over were not reproduced here.

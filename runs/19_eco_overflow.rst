Run 19: global-route overflow in the ECO stages
===============================================

Run 18 took the base revision's global routes to no gcell edge over the
adjusted capacity, but the ECO stages ran no rounds, and the specification's
zero overflow holds for revision B as well. This run counted the ECO stages'
overflow, tried four ways to take it off, and adopted none of them.

Counting
--------

The ECO stage routes in incremental sessions: the patch's session before
the first detailed route, the repair's before the second, and one more per
extra route for slew. Each session now prints the edges over the adjusted
capacity, read from the router's markers after the session, and ``make
eco-overflow`` fails on any count above zero or a log without counts. The
markers are deleted before each session, as in the route stages. An earlier
form of the count that ran an extra session of its own changed the routes
(the stage's own slow-corner setup slack in ECO 1 fell from +0.239 to
-0.044 ns), so it was dropped. With the markers alone, ECO 1 and ECO 2,
rebuilt from run 18's base at 4 threads by commit edd4829, came out equal to
run 18's byte for byte (final DEF, netlist and slow-corner SPEF), and the
base rebuilt from a clean build folder equals run 18's too.

.. code-block:: text

    FAIL eco1 eco_route1: 108 gcell edges over the adjusted capacity
    FAIL eco1 eco_route2: 130 gcell edges over the adjusted capacity
    pass eco1 eco_route3: no gcell edge over the adjusted capacity
    pass eco2 eco_route1: no gcell edge over the adjusted capacity
    FAIL eco2 eco_route2: 60 gcell edges over the adjusted capacity
    ECO OVERFLOW FAILED

The router's own summary message counts more for the same sessions (146,
162 and 71), so markers and message do not count edges the same way. The
route stages and this check both read markers.

Cause
-----

Before the first change's first detailed route, all 115 edges over sat in
one box of about 100 by 70 um (x 1,180 to 1,277 um, y 1,042 to 1,111 um),
where 126 of the patch's 168 cells stand once they are placed at the
centroids of the pins they join. That box is in the compare, the most
crowded region of the layout, and the patch adds 312 nets there. How close
the base's routes came to the adjusted capacity in that box was not read. The second change's edges over (56 by the
trial count below) sit in the same box, x 1,180 to 1,270 um and y 1,049 to
1,111 um, although its 10 cells stand between x 1,600 and 2,400 um: its
repair's session routes nets of that box again.

The ECO stage sets no layer adjustments of its own. Setting the route
stage's adjustments again at its start gave the same counts and the same
DEF, so the database keeps them. With all four adjustments set to zero
instead, ECO 1 still left 59, 20 and 0 edges over, so the compare's gcells
cannot take the patch's global routes even at their full capacity. Every detailed route still closed with no
violation, because the adjustments keep 30% of met1 and 25% of met2 back,
and sign-off's routing, DRC and LVS pass on both revisions (run 18).

Attempts
--------

The first three started from run 18's routed base at 4 threads. The patches that
made them are ``19_eco_rounds_padding.patch`` (on commit 5e84bf3) and
``19_eco_blockage.patch`` (on commit edd4829). The first two counted with
the extra session that itself changes routes, so their counts compare with
each other and not with the table above (115, 104 and 16 for ECO 1 without
any change).

.. list-table::
   :header-rows: 1

   * - attempt
     - edges over, ECO 1, before routes 1 / 2 / 3
     - ECO 1 stage setup, slow corner
     - finding
   * - rounds of rerouting as in the route stages, 40 at most, before
       every detailed route
     - 115 to 68 / 102 to 50 / 4 to 0
     - +0.072 ns (run 18: +0.239 ns)
     - 3,824 and 3,847 nets of the frozen base routed again, 519 and 767
       of their wires changed by the detailed router; ECO 2 left 55 of 137
       before its second route
   * - padding of one or two sites on each new cell while it is legalised
     - 105 / 97 / 1 and 121 / 101 / 17
     - not read
     - no gain, which we read as the demand coming from the wires into the
       compare's pins rather than from the new cells' area
   * - a placement blockage over the crowded box (x 1,170 to 1,287 and
       1,150 to 1,307 um) while the new cells are legalised
     - 67 / 48 / 17 and 55 / 40
     - -0.114 and -0.199 ns
     - every new cell lands outside the box, the nets into it remain, and
       the compare misses setup

A fourth attempt left room at the base instead: the route stage kept 20%
more of met2 to met4 back in the box x 1,150 to 1,310 um, y 1,020 to
1,140 um, and the ECO stage ran on the base so routed, once as it is and
once with that region's cut set to zero at its start.

.. list-table::
   :header-rows: 1

   * - base routed with room kept in the compare
     - edges over
     - stage setup, slow corner
   * - base route stage, after 40 rounds
     - 24 (run 18: 0 after 33 rounds)
     - +0.392 ns after the repair
   * - ECO 1, before routes 1 / 2 / 3
     - 111 / 95 / 4
     - +0.154 ns
   * - ECO 1 with the region's cut set to zero
     - 104 / 110 / 0
     - +0.152 ns

The base then misses its own zero, and ECO 1 gains nothing. None of the
four reaches zero, and each of the three whose timing was read costs the
compare setup slack that the adopted stage keeps. The ECO stages stay as in run 18, and the miss stands in
``signoff/pending`` under ``eco-overflow`` with these figures. The base
trial's change to the route stage is not committed; it added a
``set_global_routing_region_adjustment`` on met2, met3 and met4 after the
layer adjustments.

What was not run
----------------

No sign-off ran in this run. The ECO databases are unchanged, so run 18's
verdicts stand for them, but only by that byte comparison.

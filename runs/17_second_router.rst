Run 17: a second global router on the same placement
====================================================

Run 15 found that the global router of the flow ends its rounds with 53 to
79 gcell edges over the adjusted capacity, each with free tracks, on any
random draw of one placement. This run asked whether another router, given
the same placement, layers and adjustments, ends at zero, and whether its
routes can stand in for the flow's. It is a fifth kind of attempt at the
overflow row of ``signoff/pending``, after run 09 (no rows in the bank
gaps), run 10 (repair margins), run 12 (routability-driven placement) and
run 15 (padding in crowded gcells).

Set-up
------

The tree-stage database of run 16's clean build of commit 23fe565, whose
layout is that of commit 11137f7 and of runs 13 and 14, was written as DEF. OpenROAD 26Q2
read it with the kit's technology and cell LEFs and the flow's SRAM LEF
copies, and routed it globally on met1 to met4 with the flow's adjustments
(met1 0.3, met2 0.25, met3 0.05, met4 0.05) and at most 100 rounds, at 4
threads::

    read_def cts.def
    set_routing_layers -signal met1-met4 -clock met3-met4
    foreach {layer adjustment} {met1 0.3 met2 0.25 met3 0.05 met4 0.05} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -verbose -allow_congestion
    write_guides cts.guide

No SDC was read, so OpenROAD found no clock nets and routed the clock
trees as signal nets on met1 to met4, where the flow keeps them to met3
and met4.

The flow's layout tool then opened the same tree-stage database, read those
guides with ``read_guides`` in place of its own global route, and ran the
rest of the route stage as the flow does: the repair inside an incremental
global route, antenna repair and the timing report. The scripts were trial
scripts and are not committed; the router's messages are in
``tools/excerpts/run17_route.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - router
     - rounds
     - gcell edges over
     - wirelength
   * - flow's router (run 15)
     - ends on its own in round 6 of 100
     - 79 edges, 79 tracks
     - n/a
   * - OpenROAD
     - 50 extra rounds
     - 0 (57 s)
     - 9,518,294 um

OpenROAD ends with no edge over its adjusted capacity, on every layer. The
two routers do not count capacity alike, though. After the same
adjustments, OpenROAD reckons 761,538, 731,398, 667,638 and 416,229 tracks
on met1 to met4; the flow's router reckons 784,187, 735,282, 606,208 and
403,491, 9% fewer on met3, where it starts from 684,958 tracks before the
adjustment against OpenROAD's 745,902. Read into the flow's layout tool, OpenROAD's
routes overflowed the tool's adjusted capacity by 9,016 tracks before the
repair, and by 3,832 tracks on 3,593 edges after the repair's incremental
route, which reroutes only the nets that the repair touches. The tool also
warned that the guides differ in 70 places from the routes that it built
from them, estimates no parasitics from read guides, and found 961 antenna
violations, 11 of which were left after repair.

Conclusion
----------

A zero from another router does not carry over: each router judges
overflow against its own model of the tracks, and by the flow's model the
other router's routes are far worse than its own. The flow's detailed
router, which follows its own global routes, ends with no violation
(runs 13 to 16). Routing the block in OpenROAD from the global route on
would move the detailed route, the repairs on extracted wires and both ECO
stages to another tool, since the flow's database reaches OpenROAD only as
DEF; that was not tried. The overflow row stays in ``signoff/pending`` with
run 13's figure, now with five kinds of attempt.

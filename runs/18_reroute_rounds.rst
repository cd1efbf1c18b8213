Run 18: rounds of rerouting at the overfull gcell edges
=======================================================

Runs 09 to 17 left the global routes of the release layout over the adjusted
capacity on 50 to 130 gcell edges after the route stage, each with free
physical tracks, and run 15 found that the router ends its own rip-up rounds
there (round 6 of 100) on any random draw. This run asked whether the
router's incremental sessions, which go on from the routes in memory, can
take the rest off, and adopted that as a sixth kind of attempt. It changes
no cell, pin, netlist or layer adjustment.

Trials
------

All trials started from the tree-stage database of run 16's clean build of
commit 23fe565 (the release layout) and ran the route stage's global route
with its adjustments at 4 threads. The router's messages are in
``tools/excerpts/run18_route.txt``, and the tools' notes say which of its
commands each step takes.

.. list-table::
   :header-rows: 1

   * - trial
     - edges over the adjusted capacity
   * - the flow's global route (as in runs 15 and 16)
     - 79, the router ending in round 6 of 100
   * - the router's two higher effort settings
     - 79 and 79
   * - the full global route run a second time on its own result
     - 79
   * - stricter adjustments (met1 0.35, met2 0.3, met3 0.1, met4 0.1),
       counted again under the flow's
     - 1,763 under the stricter ones, where the router stopped in round 3;
       629 under the flow's
   * - the saved route-stage database of run 16, counted as loaded, then a
       load pin of each of the 717 nets through its overfull edges taken off
       and put back in an incremental session
     - 71 as loaded, 71 after (the router reroutes only nets that change,
       and this is no change to it)
   * - the same 717 nets given a layer range of met1 to met4 (the flow's
       signal layers, which leaves their routes free) in one session and
       reset in the next
     - 62, then 48; the router rerouted the nets with those around them in
       the first session
   * - sessions in rounds on the nets through the edges still over, each
       net's range set or reset so that every net changes
     - 72 to 5 in 16 rounds, then 5 in every further round (the same 68 nets
       came back on the same routes)
   * - the same, and after a round that gains nothing, the nets of the
       cells within a reach of the edges that grows by 7 um (about one
       gcell)
     - 0 in round 22

Two findings bear on the check itself. The router prints its count of edges
over only while there are some, so the check's earlier reading, the last
such message in each stage's log, could never have passed: a stage at zero
prints none. And that reading came before the route stage's antenna repair,
which reroutes nets again: run 16's route stage printed 59 before the
repair, while its saved database counted 71 when loaded. Both stages now
count the edges themselves after their last change, from the router's
markers after an incremental session that changes nothing, and print the
count for ``make route-overflow``. A route with no edge over stores no
markers and leaves the old ones, so the markers are deleted before each
session.

The flow
--------

``flow/reroute.tcl`` holds the rounds; ``tools/layout_options.tcl`` holds the
one command of the layout tool's own that marks a net as changed. The route
stage runs them after its repair and antenna repair, and the detailed stage
after its repair on extracted wires, with at most 40 rounds each
(``flow/settings/route.tcl``). A clean clone of commit 5e84bf3, at the
flow's 4 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - edges over before the rounds
     - rounds
     - after
     - detailed route
   * - route (the first detailed route follows it)
     - 45 (59 after the repair's session, 45 after antenna repair)
     - 33, up to 3,110 nets a round and a reach of 91 um
     - 0
     - no violation
   * - route_detail (the second detailed route follows it)
     - 1 (81 left by the repair's session, which the router took to 1)
     - 1, 3 nets
     - 0
     - no violation

The route stage took 32 s in all and its timing on the global routes did not
move: slow-corner setup +0.488 ns and fast-corner hold +0.101 ns, as without
the rounds. The trial of the same scripts on the tree-stage database of run
16 gave the same rounds and counts, at 4 and at 8 threads.

.. image:: 18_congestion.png
   :width: 480
   :alt: global-route usage over capacity after the route stage (run 18)

The congestion map of the route stage (``make picture-congestion``) now has
no gcell over capacity on any layer (``18_congestion_worst.txt``); run 13's
map (``13_congestion.png``) is the one before.

Sign-off
--------

``make signoff`` ran on a clean clone of commit 5e84bf3 with an empty build
folder, and CI (``.ci/run``) on a clean clone of commit 56d285c beside it,
which adds only a log excerpt to the tools' folder.

CI passed 23 checks with no failure and one listed miss, the utilization,
in 24 minutes; its ``route-overflow`` passed on both stages.

The base revision:

.. code-block:: text

    SIGNOFF PASS position_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures against run 16's, the same layout without the rounds:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - setup slack, func, ss_100C_1v60
     - +0.521 ns
     - +0.527 ns
   * - setup slack, scan, ss_100C_1v60
     - +0.761 ns
     - +0.753 ns
   * - hold slack, ff_n40C_1v95
     - +0.088 ns
     - +0.087 ns
   * - placed cells
     - 83,243
     - 83,239
   * - wire length
     - 7,785,244 um
     - 7,785,115 um
   * - static IR drop
     - 0.59%
     - 0.59%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

The rounds cost nothing that sign-off measures. The worst paths are run
16's kinds (``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

    base, func, setup, ss_100C_1v60
    +0.527  tiles[1] template_terms[79] -> tiles[1] level[5].heap[56]   13 stages, fa_1 sums of 1.15 to 1.29 ns
    +0.545  tiles[5] template_terms[58] -> tiles[5] level[5].heap[75]   16 stages
    +0.551  tiles[2] template_terms[30] -> tiles[2] level[5].heap[54]   14 stages, an fa_4 sum of 1.99 ns
    base, func, setup, ff_n40C_1v95
    +3.201  frame_banks[0] SRAM -> port0_read_data[27]                  SRAM read 0.40 ns (typical view)
    +3.223  frame_banks[3] SRAM -> port0_read_data[5]
    +3.244  frame_banks[3] SRAM -> port0_read_data[13]
    base, func, hold, ff_n40C_1v95
    +0.087  s_axi_rready -> u_axi_lite_slave.s_axi_arready              input buffer 0.12 ns
    +0.088  s_axi_wdata[24] -> u_axi_lite_slave.request_write_data[24]  input delay cell 0.16 ns
    +0.092  s_axi_wstrb[0] -> u_axi_lite_slave.request_write_strobe[0]
    base, func, hold, ss_100C_1v60
    +0.421  s_axi_rready -> u_axi_lite_slave.ar_held
    +0.435  pix_data[15] -> u_pixel_ingest.beat_data[15]
    +0.445  s_axi_rready -> u_axi_lite_slave.s_axi_arready
    base, scan, setup, ss_100C_1v60
    +0.753  rst_n -> u_window_decoder.u_clock_gate (bound of the reset's bypass, 21 stages)

The ECO revisions
-----------------

.. code-block:: text

    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1, run 16
     - ECO 1, run 18
     - ECO 2, run 16
     - ECO 2, run 18
   * - cells added (sign-off; limit 250)
     - 223
     - 226
     - 26
     - 22
   * - cells moved (limits 832 and 834)
     - 38
     - 44
     - 27
     - 11
   * - setup slack, func, ss_100C_1v60
     - +0.392 ns
     - +0.485 ns
     - +0.358 ns
     - +0.514 ns
   * - hold slack, ff_n40C_1v95
     - +0.088 ns
     - +0.087 ns
     - +0.089 ns
     - +0.087 ns
   * - placed cells
     - 83,470
     - 83,467
     - 83,496
     - 83,489

The ECO scripts are unchanged; they start from the new routed base, so
their repairs came out otherwise. ECO 1's worst path still runs through the
tie detection into the compare's entry registers (+0.484 ns, 27 stages,
``eco1_held_tie`` 0.67 ns), and in revision B the tiles' adder trees set it
again (+0.514 ns). Hold is set by ``s_axi_rready`` at the fast corner in both
(+0.087 ns). Sign-off's comparison of each ECO netlist with its RTL again
left 4 compare points to random cycles, which ``eco1-equiv`` and
``eco2-equiv`` prove.

The project's scripts, run in the clone while the ECO revisions' sign-off
went on and again at the end of ``make signoff`` with the same count, passed 11 with one listed miss, the utilization (59.99%): the scan
shift, the unknown-output check, the floorplan check, the clock report
(mean insertion delays +0.012 ns apart at the slow corner and -0.018 ns at
the fast one), the route overflow, the ECO counts (ECO 1: 228 cells added
by the project's count, with 2 antenna diodes, 44 moved; ECO 2: 22 added,
11 moved), the ECO equivalence proofs and the hand-off views of both
revisions with their check. ``make signoff`` ended with exit 0 after 4
hours 31 minutes.

The ECO stages run no rounds of rerouting: their incremental global routes
ended 162 (ECO 1) and 71 (ECO 2) edges over the adjusted capacity, and
their detailed routes with no violation. The specification sets no overflow
target for an ECO.

The sign-off runs took 67, 73 and 106 minutes (base, ECO 1, ECO 2).

The lock check reads as not applicable outside the working checkout. In the
working checkout, after copying the locked limits again (unchanged), ``signoff
run --only lock`` passed on the same limits file.

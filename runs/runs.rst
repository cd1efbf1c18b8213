Runs
====

One row for each run that decided something. Slacks are at ss_100C_1v60
with 5% OCV and 0.3 ns setup uncertainty, before the clock tree unless the
stage says otherwise. Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - 01
     - b96180f
     - synthesis
     - -2.24 (estimate)
     - -964
     - n/a
     - n/a
     - n/a
     - 48,681
     - 533,757
     - *First synthesis and sizing*
   * - 02
     - b96180f
     - placement
     - -0.126
     - -0.153
     - n/a
     - not routed
     - n/a
     - 67,677
     - 792,443 (with taps)
     - *First placement*
   * - 03
     - f1faf21
     - placement
     - -0.915
     - -15.789
     - n/a
     - not routed
     - n/a
     - 75,939
     - 875,408 (with taps)
     - *Eight orientations and shorter stages*
   * - 04
     - dfc4f2d
     - placement
     - -0.204
     - -0.483
     - n/a
     - not routed
     - n/a
     - 76,866
     - 873,750 (with taps)
     - *Synthesis with a free period*
   * - 05
     - 93db40d
     - detailed routing, GDS
     - +0.342
     - 0
     - +0.101
     - 1,260 edges over adjusted capacity
     - 0
     - 125,097 with taps
     - 946,426 (with taps)
     - *Clock trees and routing*
   * - 06
     - 93db40d
     - whole sign-off
     - +0.388
     - 0
     - +0.088
     - 1,260 edges over adjusted capacity
     - 39 (npc.2, KLayout deck); 0 router
     - 80,441
     - 890,553
     - *First whole sign-off*
   * - 07
     - 0512629
     - detailed routing
     - +0.270
     - 0
     - +0.107
     - 51 edges over adjusted capacity
     - 0 router
     - 127,961 with taps
     - not recorded
     - *Correlator band and global-route overflow*
   * - 08
     - 906076f (layout), 5f0a738
     - whole sign-off
     - +0.319
     - 0
     - +0.093
     - 1,145 edges over adjusted capacity (5 at the last re-route)
     - 0 router; 30 npc.2 (KLayout deck)
     - 85,833 (130,645 with taps)
     - 906,697
     - *Second whole sign-off*
   * - 09
     - 56167eb
     - routed, sign-off slack and electrical
     - +0.445 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 53 after repair, 2 at the last re-route
     - not run (no and2_0 cells)
     - 125,695 with taps
     - 939,123 (with taps)
     - *Run 09: cells out of the bank gaps, and2_0 barred, setup margin before routing*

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
     - whole sign-off
     - +0.445 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 53 after repair, 2 at the last re-route
     - 0
     - 125,695 with taps
     - 939,123 (with taps)
     - *Run 09: cells out of the bank gaps, and2_0 barred, setup margin before routing*
   * - 10
     - 01caaa3
     - whole sign-off, stopped before DRC
     - +0.356 (flow)
     - 0
     - +0.110 (flow)
     - 50 after repair, 6 at the last re-route
     - not run
     - 85,441
     - not recorded
     - *Run 10: the tree's own slew aim taken out*
   * - 11
     - 545045c
     - whole sign-off, SIGNOFF PASS
     - +0.429 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 50 after repair, 6 at the last re-route
     - 0
     - 85,441
     - 912,873
     - *Run 11: third whole sign-off, SIGNOFF PASS*
   * - 12
     - 545045c and trial settings
     - global and detailed route, four trials
     - +0.035 to +0.356 (flow)
     - 0
     - n/a
     - 50 to 130 after repair
     - 0 router
     - n/a
     - n/a
     - *Run 12: routability-driven placement trials, none adopted*
   * - 13
     - 06a7651
     - sign-off without DRC, LVS and mutants, every revision
     - +0.521 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 59 after repair, 2 at the last re-route
     - 0 router
     - 83,257 (126,681 with taps)
     - 900,878
     - *Run 13: axi_clk balanced for the routed trees*
   * - 14
     - 11137f7
     - ``make signoff``, every revision, SIGNOFF PASS on each
     - +0.521 / +0.392 / +0.358 (sign-off; base / ECO 1 / ECO 2)
     - 0
     - +0.088 / +0.088 / +0.089
     - 59 after repair, 2 at the last re-route (base)
     - 0
     - 83,243 / 83,470 / 83,496
     - 900,878 / 903,554 / 903,868
     - *Run 14: release sign-off of both revisions*
   * - 15
     - 11137f7 and trial scripts
     - global route only, eight trials
     - -0.068 to -0.001 (flow, global routes)
     - n/a
     - n/a
     - 53 to 83 at the router's stop
     - n/a
     - n/a
     - n/a
     - *Run 15: where the global router stops, and padding in crowded gcells*
   * - 16
     - 23fe565
     - ``make signoff``, every revision, on a new machine
     - +0.521 / +0.392 / +0.358 (sign-off; base / ECO 1 / ECO 2)
     - 0
     - +0.088 / +0.088 / +0.089
     - 59 after repair, 2 at the last re-route (base)
     - 0
     - 83,243 / 83,470 / 83,496
     - 900,878 / 903,554 / 903,868
     - *Run 16: release check on a new machine*
   * - 17
     - 23fe565 and trial scripts
     - global route by a second router, read back into the route stage
     - n/a
     - n/a
     - n/a
     - 0 by the second router's count; 3,593 by the flow's after repair
     - n/a
     - n/a
     - n/a
     - *Run 17: a second global router on the same placement*
   * - 18
     - 5e84bf3
     - ``make signoff``, every revision, with rounds of rerouting in both
       route stages
     - +0.527 / +0.485 / +0.514 (sign-off; base / ECO 1 / ECO 2)
     - 0
     - +0.087 / +0.087 / +0.087
     - 0 after the route stage, 0 at the last re-route (base)
     - 0
     - 83,239 / 83,467 / 83,489
     - 900,874 / 903,727 / 903,972
     - *Run 18: rounds of rerouting at the overfull gcell edges*
   * - 19
     - edd4829 and trial patches
     - ECO stages with their global-route overflow counted, and three
       attempts to take it off
     - n/a (no sign-off; ECO databases equal to run 18's)
     - n/a
     - n/a
     - ECO 1: 108, 130, 0; ECO 2: 0, 60 (sessions before each detailed
       route)
     - 0
     - 83,467 / 83,489
     - n/a
     - *Run 19: global-route overflow in the ECO stages*
   * - 20
     - fd79edf
     - ``make signoff``, every revision, with the ECO overflow check
     - +0.527 / +0.485 / +0.514 (sign-off; base / ECO 1 / ECO 2)
     - 0
     - +0.087 / +0.087 / +0.087
     - 0 (base); ECO 1: 108, 130, 0; ECO 2: 0, 60
     - 0
     - 83,239 / 83,467 / 83,489
     - 900,874 / 903,727 / 903,972
     - *Run 20: make signoff with the ECO overflow check*
   * - 21
     - ecf1924
     - release 1.1 rebuilt to GDS, sign-off's power check alone
     - n/a
     - n/a
     - n/a
     - 0 / 0
     - n/a
     - 83,239
     - 900,874
     - *Run 21: where release 1.1's power and cells go* (262.04 mW)
   * - 22
     - 17d1759, cd1ef0e
     - memory clock gates and reads at even columns, to GDS; sign-off's
       power, timing, clock and electrical checks
     - +0.403 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0 / 0 (base); ECO 1: 125, 153; ECO 2: 0, 26
     - 0
     - n/a
     - n/a
     - *Run 22: memory clock gates and reads at even columns* (208.58 mW)
   * - 25
     - 0154a31 (trial)
     - no tree buffer behind the memory gates, to GDS
     - +0.054 (flow)
     - 0
     - +0.101 (flow)
     - 1 / 0 (route stage left 1)
     - 0
     - 85,182
     - 912,657
     - *Run 25: cell area of the memory gates, a trial without their tree
       buffers*
   * - 23
     - cd1ef0e
     - ``make signoff``, first release 1.2 candidate
     - +0.403 (sign-off, base)
     - 0
     - +0.089
     - 0 / 0 (base)
     - 0
     - n/a
     - 918,470
     - *Run 23: make signoff on the first release 1.2 candidate* (base and
       ECO 1 SIGNOFF FAIL on the record only)
   * - 26
     - 3e08c07 (b25a424 with the new aim)
     - clock balance aim -0.15 ns, to GDS; sign-off's slack, clocks,
       electrical and recorded figures
     - +0.147 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0 / 0 (base); ECO 1: 132, 164; ECO 2: 0, 96
     - 0
     - 85,345
     - 893,646
     - *Run 26: the clock balance with the memory gates* (207.49 mW)
   * - 27
     - 6b590d3
     - ``make signoff``, release 1.2
     - +0.147 (sign-off, base)
     - 0
     - +0.089
     - 0 / 0 (base)
     - 0
     - 85,345
     - 893,650
     - *Run 27: make signoff of release 1.2* (SIGNOFF PASS on the base,
       ECO 1 and ECO 2)
   * - 28
     - 3c884fa (spare keep-out at ECO 1's cells only)
     - spare groups, flow to GDS, ECO 1 and ECO 2
     - +0.030 (flow); ECO 1 -0.180
     - 0
     - +0.103 (flow)
     - 0 / 0 (base); ECO 1: 119, 126
     - 0
     - 87,712
     - n/a
     - *Runs 28 and 29: spare cells in the base*
   * - 29
     - 3c884fa
     - keep-out over the compare's entry registers, to GDS, three ECOs
     - +0.343 (flow); ECO 1 +0.188
     - 0
     - +0.100 (flow)
     - 0 / 0 (base); ECO 1: 129, 152, 28; ECO 2: 0, 68; revision C: 0
     - 0
     - 87,712
     - 931,741
     - *Runs 28 and 29: spare cells in the base* (the candidate)
   * - 30
     - 3c884fa (patch trials)
     - revision C by metal on revision B, five patches
     - as revision B
     - 0
     - as revision B
     - 2, then 0 on run 29's layout
     - 0
     - 0 added
     - n/a
     - *Run 30: revision C by metal on the spares* (11 spares)
   * - 31
     - b69e360
     - sign-off of the four candidate layouts, records
     - +0.393 (sign-off, all four)
     - 0
     - +0.092
     - as run 29
     - 0
     - 87,712
     - 931,741
     - *Run 31: sign-off of the release 1.3 candidate* (ECO 1 SIGNOFF PASS;
       base and revision C fail on the record only, and the base on the
       cell area goal since raised by the spares' area)
   * - 32
     - c79312a
     - reference model, operating range of the position word
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Run 32: operating range of the decoded word* (none wrong in 50,000
       frames at each orientation count inside the conditions)
   * - 33
     - 39a2989 to 7a3632a
     - routed base, whole-store and half-store indexer trials
     - -0.676 to +0.212 (flow and sign-off)
     - up to -108.7
     - +0.100 or more
     - failed global route to 0 (route stage)
     - 0
     - 99,801 to 104,149
     - 1,040,900 (whole store)
     - *Run 33: first layouts of the mended base* (half-store compare kept)
   * - 34
     - 38cb9f6
     - sign-off of the mended base; ECO 1, ECO 2, revision C
     - +0.341 (sign-off; ECO 1 +0.319, revision C +0.417)
     - 0
     - +0.102
     - base 184 and 6, then 0; ECO 1 170, 217; ECO 2 0, 28; revision C 0
     - 0
     - 100,156
     - 1,014,786
     - *Run 34: the mended base and its revisions* (base fails only the
       goals and the record, since rewritten)
   * - 35
     - 63151f1 (reverted)
     - clock balance aim -0.30 ns on run 34's placement, to final
     - +0.398 (flow)
     - 0
     - +0.101 (flow)
     - base 63 and 0
     - 0
     - n/a
     - 1,019,964
     - *Run 35: a later clock balance aim on the mended base* (clock
       report passes, cell area over the goal; not kept)
   * - 36
     - 263df24
     - ``make signoff``, two sign-offs side by side
     - as run 34
     - 0
     - as run 34
     - as run 34
     - 0
     - 100,156
     - 1,014,786
     - *Runs 36 and 37: the release run of release 1.3* (stopped: ECO 1's
       sign-off killed by the memory limit)
   * - 37
     - 1b47d6a, then 518b8ec (record)
     - ``make signoff``, release 1.3, one sign-off at a time
     - +0.341 (sign-off, base; ECO 1 +0.319, revision C +0.417)
     - 0
     - +0.102
     - base 184 and 6, then 0; ECO 1 170, 217; ECO 2 0, 28; revision C 0
     - 0
     - 100,156
     - 1,014,786
     - *Runs 36 and 37: the release run of release 1.3* (SIGNOFF PASS on
       all four, ECO 1 after its record was renewed)
   * - 38
     - 3c30930
     - reference model, pixel noise and light and dark levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Run 38: pixel noise and light and dark levels* (noise +-10 and
       levels within 20 chosen, with a floor of 64 indexed corners; none
       wrong in 140,000 frames at each orientation count)
   * - 39
     - ca118a9
     - frame period benches and hill climbs over maps and frames, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Run 39: frame period of dense frames* (a frame built from a
       searched map takes 5,001 cycles, over the limit)
   * - 40
     - 0016526 and a patch
     - synthesis, a queue of corners between the peak finder and the fitter
       (trial)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,436
     - 649,473 (synthesis)
     - *Run 40: a queue of corners between the peak finder and the fitter
       (trial)* (depth 2: the 5,001-cycle frame takes 4,640; not in the
       design)
   * - 41
     - c7be3e7
     - reference model, light and dark levels and column noise at the ends
       of the other conditions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Run 41: light and dark levels, column noise and the rule of trust*
       (levels within 10 of 200 and 50 and noise drawn for each pixel
       chosen; none wrong in 164,114 frames at each orientation count; one
       fit at ORIENTATIONS 4 is an exception)
   * - 42
     - 9d706d7
     - RTL benches, synthesis and the base's flow to GDS at four queue
       depths and, at depth 40, seven draws of the placer
     - +0.106
     - 0
     - +0.100
     - 119, then 4 and 0
     - 0
     - 101,426
     - 1,058,220
     - *Run 42: a corner queue of 40 between the peak finder and the
       fitter* (every frame within the bound of 4,799 cycles, the built
       frame 4,054; the entries as a packed array, draw 3 of the placer)
   * - 43
     - 522a89b
     - whole sign-off of the base, ECO 1, ECO 2 and revision C, and the
       project's scripts
     - +0.168
     - 0
     - +0.084
     - 119, then 4 and 0
     - 0
     - 101,426
     - 1,058,220
     - *Run 43: release 1.4 sign-off* (SIGNOFF PASS on all four
       configurations; the route overflow, the ECO overflow and the
       utilization stay listed)
   * - 44
     - 1f3ad40
     - the test command on a clean clone, and ``make signoff`` as one
       command on the layouts of commit 522a89b
     - +0.168
     - 0
     - +0.084
     - 119, then 4 and 0
     - 0
     - 101,426
     - 1,058,220
     - *Run 44: the test command on a clean clone, and make signoff as one
       command* (CI PASS, 28 passed and 2 listed misses; SIGNOFF PASS on
       all four configurations, each record check equal to run 43's)

Run 25: cell area of the memory gates, a trial without their tree buffers
=========================================================================

Release 1.2's base has 918,472 um2 of cells without taps (the project's
count on run 22's layout, ``make cell-origin``), 1.95% over release 1.1's
900,878 um2, where the power job allows 1%. By net class against release
1.1 (run 21):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
     - trial
   * - clock tree, cells / um2
     - 1,921 / 29,436
     - 2,368 / 36,638
     - 2,340 / 36,427
   * - hold repair, cells / um2
     - 2,073 / 9,323
     - 3,526 / 18,454
     - 2,137 / 10,041
   * - all cells without taps, um2
     - 900,874
     - 918,472
     - 912,657

The tree builder made 2,310 clock buffers for clk against 1,892, with paths
of 15 to 19 levels against 14 to 17, and the tree stage's hold repair
inserted 2,130 buffers against 605, about 900 more of them on the scan
enable's nets. After the tree the stage puts a buffer behind each clock gate
that drives a sequential cell, so that no gate drives its sinks directly,
and the SRAM macros count as sequential, so each of the 28 memory gates got
one after the tree was balanced.

The trial (a scratch copy of commit 0154a31 with that buffer left out where
the gate drives a macro, built to GDS) cut the tree stage's hold buffers to
755 and the hold repair's area to 10,041 um2, but the tree itself stayed at
2,340 cells, so the cells still came to 912,657 um2, 1.31% over. Its route
stage also left 1 gcell edge over after 40 rounds, and its flow setup slack
fell to +0.054 ns, against +0.345 ns. Sign-off's clocks check, which wants a
tree under every gate, was not run on it.

The trial is not adopted. The cell area stands in ``signoff/pending``, and
the tree that the gates cost is the next thing to take apart: where the
builder adds its levels, and whether the memory gates can sit on the tree
as ordinary leaves.

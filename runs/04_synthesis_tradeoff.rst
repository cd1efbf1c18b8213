Synthesis with a free period
============================

Each variant was synthesized from commit f1faf21 and placed with the same
flow, at four threads, into its own build folder.

.. list-table::
   :header-rows: 1

   * - synthesis
     - estimated period
     - synthesized cells
     - placed cells
     - placed WNS
     - TNS
     - compare slack
   * - balanced, SDC period
     - out of reach by 2.20 ns
     - 53,745
     - 75,939
     - -0.915
     - -15.789
     - 0.585
   * - trade-off 1
     - 7.13 ns
     - 69,146
     - not placed
     -
     -
     -
   * - trade-off 0.2
     - 7.41 ns
     - 62,232
     - 85,651
     - -0.329
     - -0.678
     - 1.219
   * - trade-off 0.05
     - 8.56 ns
     - 54,913
     - 76,866
     - -0.204
     - -0.483
     - 0.959

The trade-off weighs 1% of the period against k% of all area, and the
macros make up five sixths of that area, so small values of k already buy
much speed. At 0.05 the worst placed path is the fitter's store read
(``queue_count`` to ``entry_boxes``, 86 pins, -0.204 ns), and the tiles meet.
At 0.2 the tiles' first stage from the template registers set the worst
path (-0.329 ns) through long buffered nets, with 8,800 more cells.

Decision: trade-off 0.05 in the synthesis script (commit dfc4f2d). The
compare's 0.959 ns is just under its 1 ns target, and slack moves by about
0.3 ns between placement seeds, so the compare is watched at every later
stage.

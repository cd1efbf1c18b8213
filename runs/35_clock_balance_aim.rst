Run 35: a later clock balance aim on the mended base
====================================================

The base of run 34 was laid out again from its placement with the tree
stage's balance aim moved from -0.15 to -0.25 ns and then to -0.30 ns
(flow settings of commit 63151f1, reverted by commit 8b3ceff), at 4
threads. The project's clock report, route overflow and utilization scripts
ran on the -0.30 ns layout, and the cell areas of the two final netlists
were summed by cell family from the kit's typical Liberty. No sign-off ran
on it.

.. code-block:: text

    balance: clk after axi_clk by 2.538 ns at slow, 0.954 ns at fast, aim -0.300 ns
    balance: 8 delay cells, clk after axi_clk by -0.346 ns at slow, -0.050 ns at fast
    pass slow mean insertion delay of clk minus axi_clk -0.066 ns, limit 0.100 ns
    pass fast mean insertion delay of clk minus axi_clk -0.008 ns, limit 0.100 ns
    route_overflow route: 63 gcell edges over the adjusted capacity after 40 rounds
    route_overflow route_detail: 0 gcell edges over the adjusted capacity after 2 rounds

.. list-table::
   :header-rows: 1

   * - figure
     - aim -0.15 ns (run 34)
     - aim -0.30 ns
   * - delay cells at the axi_clk pin
     - 7
     - 8
   * - clock report, slow / fast
     - +0.122 / +0.059 ns
     - -0.066 / -0.008 ns
   * - route stage's overflow, detailed stage's first session
     - 184, 6
     - 63, 0
   * - flow's setup slack, slow corner
     - +0.202 ns
     - +0.398 ns
   * - cell area without taps
     - 1,014,786 um2
     - 1,019,964 um2

An aim of -0.25 ns took the same seven delay cells as -0.15 ns, since the
eighth (a clkbuf_2 after the larger delay cells) moves the slow gap by about
0.15 ns and is kept only when it brings the gap nearer the aim.

The -0.30 ns layout passes the clock report but misses the cell area goal
(1,016,191 um2) by 3,773 um2. Its growth is in the correlator: the repairs
after the tree and after routing resized 1,681 of its full adders and
buffers, added 889 and removed 812 (full adders +3,618 um2, buffers
+3,711 um2). No correlator path starts at an axi_clk register, so the delay
cell changed the layout downstream of the tree rather than a path's need;
where inside the repair the area went was not traced. The aim went back to
-0.15 ns, and the clock report stays a listed miss.

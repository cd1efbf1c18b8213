Run 09: cells out of the bank gaps, and2_0 barred, setup margin before routing
==============================================================================

Run 08's layout overflowed 1,145 gcell edges after the route stage's repair.
We read the congestion report of that run by place: 980 of its 990 entries
were vertical, and 763 of them lay in the gaps between frame banks 5, 6 and 7
of the south frame row and at their mouths (x 1,000 to 1,200 and 1,600 to
1,800 um, y 400 to 1,000 um). The nets through those gcells were mostly
inverter pairs of the setup repair with one end in the map channel and one
in the band, and tile 6 cells. At placement no tile cell stood south of the
band, but in the routed layout 94 cells of tile 6 stood in the gaps or in
the map channel, and the cells level with the south frame row (its gaps and
side strips) had grown from 229 to 604, carried there by the legalisation
after the repairs, which the soft blockages over the gaps did not stop.

The route stage's repair itself was large because it aimed at 0.4 ns of
setup margin on the global routes, where the slow corner read 0.29 ns worse
than the placement estimate: it rebuilt 1,534 endpoints, resized 16,880
cells and added 1,668 hold buffers.

The 30 npc.2 markers of run 08 all lie at an and2_0 cell beside a decap cell
(16 beside decap_12, 5 decap_3, 4 decap_6, 3 decap_8, 2 decap_4), read from
the DRC deck's markers in sign-off's DRC report and the cells at each
marker.

Changes
-------

* The floorplan removes the rows inside the gaps of every bank row, so no
  cell can be placed or legalised there. A hard blockage failed the placement
  check, because it covered the taps of those rows.
* and2_0 is barred in every stage, not only up to placement.
* The tree stage repairs setup with 0.35 ns of margin, and the route stage
  with 0.15 ns in place of 0.4 ns.
* The tree aims at 0.45 ns of clock slew.

Results
-------

From the flow's own reports (``final_report.txt``, the kit's extraction
rules as sign-off uses them), on the layout of the commit that holds this
record:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - global-route overflow after the route stage's repair
     - 1,145 edges
     - 53 edges
   * - overflow at the last re-route
     - 5 edges
     - 2 edges
   * - and2_0 cells
     - 130
     - 0
   * - setup WNS, slow corner (flow)
     - +0.222 ns
     - +0.358 ns
   * - hold, fast corner (flow)
     - +0.101 ns
     - +0.100 ns
   * - slew violators (flow, SDC limit)
     - 4
     - 0
   * - clk after axi_clk, mean arrival, slow / fast (flow)
     - 0.288 / 0.103 ns
     - 0.211 / 0.048 ns
   * - cells with taps after routing
     - not taken
     - 125,695
   * - utilization after routing
     - 61.5%
     - 60.6%

Sign-off's slack and electrical checks ran on this layout as given in the
table of runs. The DRC deck, the clock report and the rest of sign-off were
not run on it, so the npc.2 and clock rows in signoff/pending keep the
figures of run 08.

A trial that also moved the repair on extracted wires into a stage of its
own, with a clock balance on extracted wires, came out at -0.121 ns of setup
on axi_clk to clk paths and with slews up to 2.5 ns in the final report, so
it was not adopted. Overflow is not yet zero.

Pictures
--------

The placement of run 09, coloured by the unit of the registers that each
cell drives, and the global-route usage of its route stage (``make
picture-units picture-congestion``). The congestion map counts by gcell and
layer: 67 gcells over capacity, 45 of them on met2, most in the lattice
fitter's part of the band (x 2,150 to 2,500 um) and near the boundary of
tiles 0 and 7. The gaps between the frame banks, where run 08's overflow
stood, are clear.

.. image:: 09_units.png
   :width: 400

.. image:: 09_congestion.png
   :width: 400


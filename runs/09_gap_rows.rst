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

A whole sign-off run on this layout (commit 2ad0b10's configuration) passed
27 checks, DRC included: the kit's deck found no npc.2 marker, so that row
left signoff/pending. Three checks failed:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 250.53 ps (at most 150), u_lattice_fitter.u_indexer.pending_slots[14].slot_y[7]$_DFF_P_/CLK; 4540 of 13787 pins over
    FAIL  drc          3 of 4 items passed
        fail pending/rule/npc.2: nothing fails under the pending row position_decoder:drc:rule/npc.2: remove the row
    FAIL  record       12 of 16 items passed
        fail power_mw: 253.43, recorded as 265.13 (within 5.3)

The clock slew miss is this run's own: the tree's slew aim of 0.45 ns, set
to keep the tree's pins inside the SDC's 0.75 ns, is far looser than the
clocks check's 150 ps at the typical corner, which run 08's tree met with the
aim that the libraries give. The aim was taken out again (run 10). The record
fails because the figures moved from run 08's and were not recorded. Setup
slack +0.445 ns, hold +0.095 ns, power 253 mW, wire length 7.76 m.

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


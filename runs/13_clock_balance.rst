Run 13: axi_clk balanced for the routed trees
=============================================

The tree stage balances the two clocks with delay cells at the axi_clk pin,
judged on placement estimates. In run 11 it left clk 0.017 ns after axi_clk
at the slow corner, but once routed and extracted with the kit's rules the
clock report read:

.. code-block:: text

    slow  clk      all sinks       13683    3.916    4.246    4.519    0.603
    slow  axi_clk  all sinks         104    3.911    3.932    3.948    0.037
    FAIL slow mean insertion delay of clk minus axi_clk +0.314 ns, limit 0.100 ns
    pass fast mean insertion delay of clk minus axi_clk +0.083 ns, limit 0.100 ns

The clk tree has 13,683 sinks over the whole core and axi_clk's 104 sit by
its pin, so the routes add far more to clk, and most of it at the slow
corner's maximum wire resistance. The five delay cells that closed 2.03 ns
at the slow corner closed 0.70 ns at the fast one, so each nanosecond at the
slow corner moves the fast corner by about a third of that.

Two fixes were tried:

* A second balance on the extracted wires, ahead of the second detailed
  route. The smallest step was one clkdlybuf4s25_2, which overshot to
  -0.300 ns, could not be taken out again (RSZ-0097), and the repair that
  followed left -1.922 ns of setup on 11,156 endpoints. Not adopted.
* The tree stage balances axi_clk to 0.3 ns after clk instead of to zero
  (commit 3a428d2), from run 11's growth. Adopted.

.. list-table::
   :header-rows: 1

   * - figure (flow, kit's extraction)
     - run 11
     - run 13
   * - clk after axi_clk, slow / fast (clock report)
     - +0.314 / +0.083 ns
     - -0.001 / -0.022 ns
   * - setup WNS, slow corner
     - +0.356 ns
     - +0.382 ns
   * - hold, fast corner
     - +0.110 ns
     - +0.100 ns
   * - overflow after the route stage's repair, at the last re-route
     - 50, 6 edges
     - 59, 2 edges
   * - placed cells after routing
     - 85,441
     - 83,257
   * - utilization, placed / routed
     - 60.0% / 60.9%
     - 60.0% / 60.8%

The same commits changed the ECO stage, which now runs on this layout:

* New flops sit among the registers of their clock leaf. Placed at the
  centre of their logic, the tie hold's history flops had stretched the leaf
  of the frame settings to 339 ps of clock slew at the typical corner, which
  failed sign-off's clocks check for the first ECO.
* A net named like the new cell that drives it takes the suffix ``_net``. The
  ECO netlists held a cell and a net of one name, which no Verilog reader
  takes, and every netlist check of sign-off stopped on it.
* After the second route, pins over the slew or capacitance limits are
  repaired without margin and routed again. The first ECO's second route had
  led a compare net round a crowded place, to 1.5 ns of slew. A repair with
  the stage's 20% margin buffered 24 more nets and cost 0.9 ns of setup, so
  it keeps none.

.. list-table::
   :header-rows: 1

   * - ECO on run 13 (flow)
     - cells added
     - cells moved
     - setup, slow
     - hold, fast
   * - tie hold
     - 227 (limit 250)
     - 38 (limit 832)
     - +0.108 ns
     - +0.100 ns
   * - vote-margin flag
     - 26 (limit 250)
     - 27 (limit 834)
     - +0.096 ns
     - +0.101 ns

Pictures
--------

The placement of run 13 coloured by unit, and the global-route usage of its
route stage (``make picture-units picture-congestion``). 71 gcells stand
over capacity, 43 of them on met2 and 20 on met1, with the worst at 1.13 of
capacity in the control registers (x 2,236 um, y 1,325 um). The rest lie in
the correlator tiles and the lattice fitter, none in the bank gaps.

.. image:: 13_units.png
   :width: 400

.. image:: 13_congestion.png
   :width: 400

Sign-off
--------

Sign-off ran on all three configurations with ``--record`` and every check
but DRC, LVS and the mutants (commit 06a7651's layout). Each gave
SIGNOFF PARTIAL with no failed check: 26 checks passed on the base, 27 on
each ECO revision, where the frozen table counts too.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - tie hold
     - revision B
   * - setup slack, ss_100C_1v60
     - +0.521 ns
     - +0.392 ns
     - +0.358 ns
   * - hold slack, ff_n40C_1v95
     - +0.088 ns
     - +0.088 ns
     - +0.089 ns
   * - power at typical (workload)
     - 262.0 mW
     - 262.5 mW
     - 262.5 mW
   * - cell area
     - 900,878 um2
     - 903,554 um2
     - 903,868 um2

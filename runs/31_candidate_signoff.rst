Run 31: sign-off of the release 1.3 candidate
=============================================

We ran ``signoff run`` on the candidate's four layouts (run 29's, built at
4 threads from the flow and ECO stages of commit b69e360; a second build
from an empty folder gave the same DEF and netlist for all four). The base
and revision C ran every check, ECO 1 every check with ``--record``, and
ECO 2 the checks that give the recorded figures (bench, size, placement,
routing, power, slack, constrained, exceptions) with ``--record``. The
record of every configuration is committed with this run.

.. code-block:: text

    SIGNOFF FAIL position_decoder (not signed off): 28 passed; failed: goals, record
            fail cell_area_um2: 9.3174e+05 (at most 9.0989e+05)
    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PARTIAL position_decoder_eco2 (not signed off): 8 passed
    SIGNOFF FAIL position_decoder_eco3 (not signed off): 30 passed; failed: record
    PASS  frozen       8 of 8 items passed      (revision C: base layers, ports, pins,
                                                 pin order, outline, clock tree, met5, via4)

The base's and revision C's records failed as they must, since their figures
were new. The base's cell-area goal failed against release 1.2's bound of
909,886 um2; the bound now adds the spares' own 23,260 um2 (933,146 um2),
which the base meets with 931,741 um2. The rest of the layout grew by
14,831 um2 over release 1.2's 893,650 um2 beside the spares, in repair and
tree cells that the groups displaced; we did not split it by kind.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - ECO 1
     - revision B
     - revision C
   * - setup slack, slow corner
     - +0.393 ns
     - +0.393 ns
     - +0.393 ns
     - +0.393 ns
   * - hold slack, fast corner
     - +0.092 ns
     - +0.093 ns
     - +0.093 ns
     - +0.093 ns
   * - workload power
     - 208.74 mW
     - 209.11 mW
     - 209.13 mW
     - 209.14 mW
   * - cell area
     - 931,741 um2
     - 934,381 um2
     - 934,713 um2
     - 934,713 um2
   * - IR drop
     - 0.54%
     - passed
     - not run
     - 0.54%
   * - coverage, lines and branches
     - 98.98%, 98.42%
     - passed
     - not run
     - 98.99%, 98.44%
   * - mutants
     - 27 of 30, 19 of 20
     - passed
     - not run
     - 27 of 30, 19 of 20

The project's own checks on the same layouts: ``make eco3-equiv``
EQUIVALENCE PASS; ``make mask-changes`` MASK CHANGES PASS with mcon, met1,
via, met2, via2, met3, via3 and met4 changed and every other layer as
revision B's (22 s); ``make mask-changes-case`` failed the base against
revision B on diff, poly, li1, the implants and more, as it must (54 s);
``make eco1-count`` 222 added and 30 moved of 87,712 (limit 877), ``make
eco2-count`` 25 added and 20 moved (limit 879), ``make eco3-count`` 0 and
0; ``make utilization`` 60.39%, a listed miss; ``make scan-shift`` SCAN
SHIFT PASS on the base and on revision C, every chain at its listed length
(916 to 927 on clk, 109 on axi_clk); ``make clock-report`` CLOCK REPORT
PASSED, clk's mean insertion 41 ps before axi_clk's at the slow corner and
36 ps at the fast one; ``make eco1-equiv`` and ``make eco2-equiv``
EQUIVALENCE PASS. ``make views-eco3`` built revision C's GDS, LEF, Liberty
at three corners, netlist, SPEF and SDC. The models, the abstract and the
slow and typical SPEF were read back, each ending VIEWS CHECK PASS; the fast
SPEF's read-back had not ended when this record was written. 277 pins in the models and the abstract, 87,959 instances and 91,067
nets in the netlist, and 2,809 drivers without a SPEF entry, all without
loads (the unused spares' outputs among them). Its slow model gives the
position word 7.407 ns from the clock pin and the AXI4-Lite inputs up to
3.718 ns of hold. The base's and revision B's views were not rebuilt in
this run; the release run rebuilds all three.

Memory and time. Each whole run took 80 to 82 minutes at 4 jobs, and the
largest single process held 10 to 13 GB. Two whole runs side by side (base
and revision C) took at most 40.6 GB of the machine's 48 GB, sampled every
10 seconds, and neither ran longer for it. ``make signoff`` now runs two at
a time.

The base's worst setup path, as in release 1.2, ends at the lattice fitter's
``u_indexer.entry_boxes[0]``. It is one cycle from the search pointer
(``pointer[0]``, an ``sdfrtp_4`` whose output takes 1.19 ns into 67 fF)
through the 32-entry store's read multiplexers (``fetch_x``, ``fetch_y``)
and the comparison of the fetched corner with the probe's boxes, about 30
cells and 7.3 ns of logic, and its capture register's clock arrives 0.35 ns
before the pointer's. Release 1.2's +0.147 ns and this run's +0.393 ns are
the same path with a different placement of the fitter's cells and leaves;
neither sign-off nor the flow changes the logic there.

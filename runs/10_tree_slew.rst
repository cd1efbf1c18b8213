Run 10: the tree's own slew aim taken out
=========================================

Run 09's tree was built with a slew aim of 0.45 ns, which kept its pins
inside the SDC's 0.75 ns but left 4,540 clock pins over the clocks check's
150 ps at the typical corner. We took the aim out, so that the tree builder
takes its aim from the libraries again, as in run 08 (commits 7ed88f0 and
01caaa3). The same commits gave the ECO stage's repair its options.

The whole sign-off ran on this layout with ``--record``. The machine stopped
before DRC, LVS and the mutants had ended, so the run has no verdict. These
checks had ended:

.. code-block:: text

    PASS  clocks       16 of 16 items passed
    PASS  slack        45 of 45 items passed
    FAIL  electrical   2 pins over the SDC's slew limit
        0.764 ns (at most 0.75): rebuffer28/X -> u_pixel_ingest.beat_data[23] D

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - clock pins over 150 ps at typical
     - 4,540
     - 0
   * - pins over the 0.75 ns slew limit
     - 0
     - 2 (0.764 ns)
   * - setup WNS, slow corner (flow)
     - +0.358 ns
     - +0.356 ns
   * - hold, fast corner (flow)
     - +0.100 ns
     - +0.110 ns
   * - overflow after the route stage's repair, at the last re-route
     - 53, 2 edges
     - 50, 6 edges

Both slews lie on nets that the second detailed route moved after the
repair on extracted wires, which kept only the placement's 10% slew margin.
Run 11 gives that repair a margin of its own.

Run 16: release check on a new machine
======================================

The build folder of the earlier runs was gone, so we ran ``make signoff``
again in a fresh clone of commit 23fe565 with an empty build folder. Since
release 1.0 (commit 11137f7) only scripts and documents have changed:
``make signoff`` now also runs the ECO equivalence scripts and builds and
checks the hand-off views of the base revision and revision B. The RTL,
constraints and layout scripts are the same, so this run shows that a clean
checkout still rebuilds the release and that every script of ``make
signoff`` runs in it.

.. code-block:: text

    VERDICTS
    SIGNOFF PASS position_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    scripts: 10 passed, 0 failed

    listed misses: 2

    MISS (listed in signoff/pending) route-overflow
        FAIL route: 59 gcell edges over the adjusted capacity
        FAIL route_detail: 2 gcell edges over the adjusted capacity
    MISS (listed in signoff/pending) utilization
        note utilization 59.99% of the core (cells 897062 um2, macros 3232931 um2), start 53% not met

Every figure that sign-off reports for the base revision equals run 14's:
setup slack +0.521 ns in func and +0.761 ns in scan at ss_100C_1v60, hold
+0.088 ns at ff_n40C_1v95, 83,243 placed cells, 900,878 um2 of cell area,
262.0 mW at typical on the workload, 0.59% (10.6 mV) of static drop, no DRC
marker and no router violation, 99.0% of lines and 98.4% of branches, and
28 of 30 and 19 of 20 mutants caught (survivors 3, 10 and 99, which the
verification notes discuss). Sign-off's record check, which compares the
figures with the ones the project recorded, passed. The worst paths are
run 14's: the tiles' adder trees for setup, an AXI write-data input for
hold, and the reset's bypass in scan. The ECO revisions' figures equal run
14's too: setup +0.392 and +0.358 ns, hold +0.088 and +0.089 ns, 83,470 and
83,496 placed cells, and 223 and 26 cells added and 38 and 27 moved by
sign-off's frozen table.

The routed DEFs of all three revisions are the ones of release 1.0: a clone
of commit 11137f7, built on this machine for the purpose, gave the same
three files byte for byte (SHA-256 beginning e14c2399 for the base,
eaffcffe for the first ECO and 929665e6 for revision B). CI, run beside it
in a third clone, gave the same base DEF.

For both ECO revisions, sign-off's comparison of the routed netlist with
the RTL passed with a note that 4 of its 42,325 and 42,328 compare points (the
correlator's entry registers 0 to 2, which the tie hold feeds, and one more)
rest on 20,000 random cycles rather than a proof. The project's
``eco1-equiv`` and ``eco2-equiv`` prove the same netlists equal to the
patched RTL with no point left open (exit 0), so we list the note and take
the proof from our own scripts. Run 14's logs are gone, so whether it gave
the same note is not known.

The project's scripts, all twelve on the clone's results:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan-shift``, ``reset-x``, ``check-floorplan``
     - pass
   * - ``clock-report``
     - pass: the trees' mean insertion delays differ by -0.001 ns at the
       slow corner and -0.022 ns at the fast one
   * - ``eco1-count``, ``eco2-count``
     - pass: 227 and 26 cells added (limit 250), 38 and 27 moved (limits
       832 and 834)
   * - ``eco1-equiv``, ``eco2-equiv``
     - pass: each ECO revision's routed netlist equals its patched RTL
   * - ``views-check``, ``views-eco2``
     - pass: GDS, LEF, Liberty and SPEF at three corners, netlist and SDC
       of both modes for the base revision and revision B
   * - ``route-overflow``, ``utilization``
     - listed misses, as in run 14

The scripts ran once while the sign-off of the first ECO revision went on,
and once more at the end of ``make signoff``. Both gave the count above.

This machine took longer than the one of run 14. Each sign-off run took 82
to 93 minutes, nearly all of it in DRC (82 to 92 minutes, on the two threads
that sign-off gives it), and the whole ``make signoff`` took 4 hours 56
minutes. The CI run beside it took 38 minutes, against 18 alone on the
earlier machine.

The lock check reads as not applicable outside the working checkout. In the
working checkout, after copying the locked limits again, ``signoff run
--only lock`` passed on the same limits file.

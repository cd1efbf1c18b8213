Run 43: release 1.4 sign-off
============================

Release 1.4's four configurations went through the whole sign-off on the
layouts of run 42 (the base of draw 3, ECO 1 and ECO 2 on it, and revision
C by metal on ECO 2), built from commit 522a89b. Each configuration ran
``signoff run signoff/NAME.toml -j 8 --record`` on its own, one after the
other, which writes the run's figures to ``runs/signoff.csv`` in place of
comparing them, so the record check is not applicable in these runs. The
project's scripts ran beside the sign-offs. ``make signoff`` as one command
and ``make ci`` on a clean clone were not run for this release;
run 44 ran both on commit 1f3ad40.

.. list-table:: Sign-off verdicts and figures
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold slack (ns)
     - power (mW)
     - cell area (um2)
     - time
   * - base
     - SIGNOFF PASS, 29 checks
     - +0.168 / +0.084
     - 214.3
     - 1,058,220
     - 44 min
   * - ECO 1 (revision B, first ECO)
     - SIGNOFF PASS, 30 checks
     - +0.301 / +0.095
     - 214.9
     - 1,061,492
     - 42 min
   * - ECO 2 (revision B)
     - SIGNOFF PASS, 30 checks
     - +0.354 / +0.096
     - 215.0
     - 1,062,723
     - 40 min
   * - ECO 3 (revision C)
     - SIGNOFF PASS, 30 checks
     - +0.354 / +0.096
     - 215.0
     - 1,062,723
     - 47 min

The base's checks, from its log:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  crossings    6 of 6 items passed, 195 s
    PASS  antenna      1 of 1 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  placement    4 of 4 items passed, 301 s
    PASS  macros       11 of 11 items passed, 307 s
    PASS  parasitics   3 of 3 items passed, 389 s
    PASS  electrical   19 of 19 items passed, 389 s
    PASS  slack        45 of 45 items passed, 394 s
    PASS  corners      12 of 12 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 576 s
    PASS  exceptions   3 of 3 items passed, 624 s
    PASS  clocks       16 of 16 items passed, 624 s
    PASS  constrained  19 of 19 items passed, 624 s
    PASS  sdc          21 of 21 items passed, 625 s
    PASS  power        4 of 4 items passed, 650 s
    PASS  routing      6 of 6 items passed, 715 s
    PASS  ir           2 of 2 items passed, 760 s
    PASS  rtl          7 of 7 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 975 s
    PASS  lvs          11 of 11 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 2629 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS position_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts (``scripts/run_checks.sh`` with the sign-off list and
``equiv``) passed but for two listed misses on the base and one on the ECOs:

.. code-block:: text

    PASS scan-shift (3 s)
    PASS reset-x (2 s)
    PASS check-floorplan (4 s)
    PASS clock-report (20 s)
    MISS (listed in signoff/pending) route-overflow (1 s)
        FAIL route: 119 gcell edges over the adjusted capacity
        FAIL route_detail: 4 gcell edges over the adjusted capacity
    MISS (listed in signoff/pending) utilization (2 s)
    PASS equiv (15 s)
    5 passed, 0 failed
    PASS eco1-count (4 s)
    PASS eco2-count (5 s)
    PASS eco3-count (4 s)
    PASS eco-count-case (10 s)
    MISS (listed in signoff/pending) eco-overflow (3 s)
        FAIL build/eco1/eco.log eco_route1: 208 gcell edges over the adjusted capacity
        FAIL build/eco1/eco.log eco_route2: 231 gcell edges over the adjusted capacity
        pass build/eco2/eco.log eco_route1: no gcell edge over the adjusted capacity
        FAIL build/eco2/eco.log eco_route2: 119 gcell edges over the adjusted capacity
        pass build/eco2/eco.log eco_route3: no gcell edge over the adjusted capacity
        pass build/eco3/eco.log eco_route1: no gcell edge over the adjusted capacity
    PASS mask-changes (13 s)
    PASS mask-changes-case (41 s)
    PASS eco1-equiv (16 s)
    PASS eco2-equiv (17 s)
    PASS eco3-equiv (113 s)
    PASS views-check (880 s)
    PASS views-eco2 (905 s)
    PASS views-eco3 (855 s)
    12 passed, 0 failed

What stays open is listed in ``signoff/pending`` and the README: the base's
route overflow (119 edges after the route stage, 4 and then none in the
detailed stage), the ECO stages' overflow (ECO 1 208 and 231, ECO 2 119 in
its second session) and the starting utilization (61.78%).

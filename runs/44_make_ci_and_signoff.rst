Run 44: the test command on a clean clone, and ``make signoff`` as one command
==============================================================================

Two runs on commit 1f3ad40, whose design and layouts are those of release 1.4
(commit 522a89b); neither changes a file of the design, the constraints or
the flow.

The test command on a clean clone
---------------------------------

A first run of ``.ci/run`` on this commit failed after 669 s: sign-off's
mutant check stopped with ``OSError(28, 'No space left on device')``, and
the views check and the early sign-off failed in the same run. Their logs
were not kept, and the part of the output that was kept does not show their
cause. The machine's disk then had 6 GB free, the rest taken by build
folders of earlier runs outside the checkout. Once those were removed (94 GB free), a clean clone of commit
1f3ad40 ran ``.ci/run`` with an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

    FUNCTION
    PASS model-test (7 s)        PASS unit (109 s)          PASS frame-period (149 s)
    PASS cases-check (4 s)       PASS unit-case (1 s)       PASS frame-period-case (7 s)
    PASS cases-check-case (4 s)  PASS unit-gate-case (2 s)  PASS frame-words (12 s)
    PASS lint (1 s)              PASS unit-mutants (4 s)    PASS frame-words-case (5 s)
    PASS lint-case (1 s)                                    PASS function (575 s)
    LAYOUT
    PASS final (370 s)
    PASS gds (103 s)
    SIGNOFF
    PASS layout-check (507 s)
    VIEWS
    PASS views (67 s)
    PASS views-check (810 s)
    SCRIPTS
    PASS check-floorplan (4 s)   PASS scan-shift (1 s)       PASS clock-report (18 s)
    PASS check-floorplan-case    PASS scan-shift-case (3 s)  MISS route-overflow (1 s)
    PASS early (110 s)           PASS reset-x (1 s)          MISS utilization (3 s)
    PASS equiv (15 s)            PASS reset-x-case (2 s)
    total: 28 passed, 0 failed, 2 listed misses
    CI PASS

    real 22m31.8s

(The lines are set in columns here; the run printed one target a line.) The
clone's build folder took 6.6 GB at the end of the run. The two misses are
the route overflow and the utilization, both in ``signoff/pending``.

``make signoff``
----------------

``make signoff`` ran as one command in the build of the release's layouts,
from 06:18 to 10:03 UTC. Its build step found every stage's inputs unchanged
and rebuilt nothing; each configuration's whole ``signoff run`` then ran at 8
jobs, one at a time, without ``--record``, so that the record check compared
each run's figures with ``runs/signoff.csv`` (written by run 43):

.. list-table:: Sign-off verdicts and figures
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold slack (ns)
     - power (mW)
     - cell area (um2)
     - time
   * - base
     - SIGNOFF PASS, 30 checks
     - +0.168 / +0.084
     - 214.3
     - 1,058,220
     - 42 min
   * - ECO 1 (revision B, first ECO)
     - SIGNOFF PASS, 31 checks
     - +0.301 / +0.095
     - 214.9
     - 1,061,492
     - 46 min
   * - ECO 2 (revision B)
     - SIGNOFF PASS, 31 checks
     - +0.354 / +0.096
     - 215.0
     - 1,062,723
     - 44 min
   * - ECO 3 (revision C)
     - SIGNOFF PASS, 31 checks
     - +0.354 / +0.096
     - 215.0
     - 1,062,723
     - 43 min

Each figure equals run 43's, and each record check passed (16 of 16 items).
The base's checks, from its log:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  crossings    6 of 6 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  antenna      1 of 1 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  macros       11 of 11 items passed, 308 s
    PASS  placement    4 of 4 items passed, 319 s
    PASS  electrical   19 of 19 items passed, 412 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  slack        45 of 45 items passed, 418 s
    PASS  corners      12 of 12 items passed, 460 s
    PASS  gatesim      24 of 24 items passed, 542 s
    PASS  power        4 of 4 items passed, 636 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  exceptions   3 of 3 items passed, 705 s
    PASS  constrained  19 of 19 items passed, 705 s
    PASS  clocks       16 of 16 items passed, 705 s
    PASS  sdc          21 of 21 items passed, 706 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  rtl          7 of 7 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 892 s
    PASS  lvs          11 of 11 items passed, 1487 s
    PASS  drc          3 of 3 items passed, 2551 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS position_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts, which ``make signoff`` runs after the four sign-offs:

.. code-block:: text

    PASS scan-shift (2 s)
    PASS reset-x (1 s)
    PASS check-floorplan (3 s)
    PASS clock-report (19 s)
    MISS (listed in signoff/pending) route-overflow (1 s)
        FAIL route: 119 gcell edges over the adjusted capacity
        FAIL route_detail: 4 gcell edges over the adjusted capacity
    MISS (listed in signoff/pending) utilization (3 s)
        note utilization 61.78% of the core (cells 1020471 um2, macros 3232931 um2), start 53% not met
    PASS eco1-count (5 s)
    PASS eco2-count (6 s)
    PASS eco3-count (7 s)
    PASS eco-count-case (10 s)
    MISS (listed in signoff/pending) eco-overflow (4 s)
        FAIL build/eco1/eco.log eco_route1: 208 gcell edges over the adjusted capacity
        FAIL build/eco1/eco.log eco_route2: 231 gcell edges over the adjusted capacity
        pass build/eco2/eco.log eco_route1: no gcell edge over the adjusted capacity
        FAIL build/eco2/eco.log eco_route2: 119 gcell edges over the adjusted capacity
        pass build/eco2/eco.log eco_route3: no gcell edge over the adjusted capacity
        pass build/eco3/eco.log eco_route1: no gcell edge over the adjusted capacity
    PASS mask-changes (15 s)
    PASS mask-changes-case (39 s)
    PASS eco1-equiv (15 s)
    PASS eco2-equiv (18 s)
    PASS eco3-equiv (112 s)
    PASS views-check (935 s)
    PASS views-eco2 (916 s)
    PASS views-eco3 (831 s)
    16 passed, 0 failed

The three misses are the base's route overflow, the utilization and the
ECO stages' overflow, each in ``signoff/pending``. The whole command took
3 h 45 min and exited 0, ending on the four verdicts above.

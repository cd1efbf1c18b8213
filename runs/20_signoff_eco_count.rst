Run 20: make signoff with the ECO overflow check
================================================

``make signoff`` ran on a clean clone of commit fd79edf with an empty build
folder, and CI (``.ci/run``) on another clean clone of the same commit
beside it. Commit fd79edf differs from release 1.1 (commit 5e84bf3) by the
ECO stages' overflow count, the ``eco-overflow`` check and its pending row,
and documents.

Builds
------

Every database came out equal to run 18's: the final DEF and netlist of
the base, ECO 1 and ECO 2 byte for byte, and their GDS record for record
apart from the creation dates in the library and structure headers. The ECO
stages printed the same counts as in run 19:

.. code-block:: text

    eco1 eco_route1: 108    eco_route2: 130    eco_route3: 0
    eco2 eco_route1: 0      eco_route2: 60

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS position_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Their figures equal run 18's to the last digit in sign-off's reports: setup
slack +0.527 ns (base) and +0.485 ns (ECO 1) in func at ss_100C_1v60, hold
+0.087 ns at ff_n40C_1v95, 83,239 and 83,467 placed cells, IR drop 0.59%,
coverage 99.0% of lines and 98.4% of branches, mutants 28 of 30 and 19 of
20 with survivors 3, 10 and 99. ECO 1 added 226 cells and moved 44.

The base's sign-off took 88 minutes and ECO 1's 96, against 67 and 73 in
run 18, since CI and the trials of run 19 ran beside them for the first
hour. ECO 2 passed with run 18's figures too (+0.514 ns, hold +0.087 ns,
22 cells added, 11 moved).

The project's scripts at the end passed 11, failed none, and left two
listed misses, the utilization and ``eco-overflow`` (ECO 1: 108 and 130
edges over before its first two detailed routes; ECO 2: 60 before its
second). ``make signoff`` ended with exit 0 after 18,548 s (5 hours 9
minutes).

CI passed 23 checks with no failure and one listed miss, the utilization,
in 28 minutes.

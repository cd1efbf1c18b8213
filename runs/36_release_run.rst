Runs 36 and 37: the release run of release 1.3
==============================================

Run 36 was ``make signoff`` of a clean clone of commit 263df24, with two
sign-offs side by side at 4 jobs each, as the default then was. Its flow
rebuilt the base and the three ECO revisions to the same netlists as run
34 (the final netlists' checksums agree). With a views check running beside
the two sign-offs, the machine's memory limit stopped ECO 1's sign-off 814 s
in (the kernel killed its 13.4 GB process), and the run was stopped. Since
then ``make signoff`` runs one whole sign-off at a time at 8 jobs (commit
1b47d6a).

Run 37 is ``make signoff`` of a clean clone of commit 1b47d6a, started at
12:43 UTC. Its flow again gave run 34's netlists for all four
configurations, and the sign-offs ran one at a time, each in about 40 to 47
minutes, most of it the DRC deck.

.. code-block:: text

    SIGNOFF PASS position_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL position_decoder_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
            fail synth_cells: 61492, recorded as 55698 (within 1.11e+03)
    SIGNOFF PASS position_decoder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS position_decoder_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults

ECO 1 failed only its record. Run 34's records of the three ECO
configurations had taken their synthesized cell counts from ECO netlists
synthesized before the mends (55,698, 55,669 and 55,591 cells), because
those records were written before the ECO synthesis was rebuilt; the
release run synthesized the mended ECO sources (61,492, 61,771 and 61,441).
While ECO 2's sign-off ran, ``signoff run --only size --record`` on the
clone's builds renewed those three figures and no other (commit 518b8ec),
and the clone was moved to that commit, which changes only the record and
documents. ECO 2 and revision C then passed their records. ECO 1's whole
sign-off ran again in the same clone, alone, after revision C's:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3229 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS position_decoder_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - ECO 1
     - revision B
     - revision C
   * - setup slack, slow corner
     - +0.341 ns
     - +0.319 ns
     - +0.417 ns
     - +0.417 ns
   * - hold slack, fast corner
     - +0.102 ns
     - +0.102 ns
     - +0.102 ns
     - +0.102 ns
   * - workload power
     - 216.02 mW
     - 216.57 mW
     - 216.59 mW
     - 216.59 mW
   * - cell area
     - 1,014,786 um2
     - 1,017,747 um2
     - 1,018,026 um2
     - 1,018,026 um2
   * - cells added, moved (sign-off's count)
     - n/a
     - 241, 35
     - 21, 12
     - 0, 0
   * - static IR drop
     - 0.57%
     - 0.57%
     - 0.57%
     - 0.57%
   * - lines, branches covered
     - 98.57%, 98.23%
     - 98.58%, 98.25%
     - 98.59%, 98.26%
     - 98.59%, 98.26%
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

DRC, LVS and antenna passed on all four. The project's scripts after the
sign-offs:

.. code-block:: text

    PASS scan-shift (3 s)
    PASS reset-x (1 s)
    PASS check-floorplan (4 s)
    MISS (listed in signoff/pending) clock-report (24 s)
    MISS (listed in signoff/pending) route-overflow (1 s)
    MISS (listed in signoff/pending) utilization (3 s)
    PASS eco1-count (6 s)
    PASS eco2-count (8 s)
    PASS eco3-count (8 s)
    PASS eco-count-case (15 s)
    MISS (listed in signoff/pending) eco-overflow (4 s)
    PASS mask-changes (16 s)
    PASS mask-changes-case (24 s)
    PASS eco1-equiv (14 s)
    PASS eco2-equiv (15 s)
    PASS eco3-equiv (70 s)
    PASS views-check (902 s)
    PASS views-eco2 (984 s)
    PASS views-eco3 (1260 s)
    15 passed, 0 failed

The listed misses read as on run 34: the clock report +0.122 ns slow
(+0.059 ns fast passes), the route overflow 184 edges after the route
stage and 6 in the detailed stage's first session, ECO 1 170 and 217 and
ECO 2 0 and 28 edges in the ECO stages, and the utilization 61.19%.

Times: flow 12:43 to about 12:58 UTC, then the base's sign-off 40 minutes,
ECO 1's 45, ECO 2's 47 and revision C's 46, the scripts 56 minutes (beside
ECO 1's second sign-off, 54 minutes), 4 hours 8 minutes in all.

The ``make signoff`` run itself ends on ECO 1's first verdict, SIGNOFF FAIL
on the record, and exits 1; the verdict of ECO 1's configuration at commit
518b8ec is that of its second run.

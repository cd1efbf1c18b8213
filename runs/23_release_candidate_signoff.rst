Run 23: make signoff on the first release 1.2 candidate
=======================================================

``make signoff`` ran on a clean clone of commit cd1ef0e, the memory clock
gates, the reads at even columns and the third detailed route, with an empty
build folder. It is not release 1.2: the base's sign-off failed on its
record, and the project's clock report failed on the same layout in CI.

Base revision
-------------

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4889 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 3742, recorded as 3748 (within 0.02)
            fail power_mw: 208.58, recorded as 262.01 (within 5.24)
    SIGNOFF FAIL position_decoder (not signed off): 28 passed; failed: record

Every check of the design passed: function, equivalence, timing at every
corner (setup +0.403 ns, hold +0.089 ns), clocks, electrical, routing,
antennas, IR drop (0.53%), DRC and LVS, and the power goal of 222 mW at
208.58 mW. Coverage reached 98.98% of lines and 98.42% of branches, and the
mutants 27 of 30 and 19 of 20. The record check compares a run's figures with
``runs/signoff.csv``, which still held release 1.1's. A change that moves
them must be recorded with ``signoff run --record`` and the file committed
before the release run, and that step was missed. The power figure is the
one that the change was made to move.

The same layout failed the project's clock report in CI on commit 8106824:

.. code-block:: text

    FAIL slow mean insertion delay of clk minus axi_clk -0.184 ns, limit 0.100 ns
    pass fast mean insertion delay of clk minus axi_clk -0.053 ns, limit 0.100 ns

and its cell area, 918,470 um2 by sign-off's count, lies 1.95% over release
1.1's, where the power job allows 1% (run 25). Commit 3e08c07 moves the
clock balance's aim (run 26), which brings both within bounds.

ECO revisions
-------------

ECO 1 on this base failed on its record alone:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 827 s
    PASS  drc          3 of 3 items passed, 4819 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 3744, recorded as 3750 (within 0.02)
            fail power_mw: 208.98, recorded as 262.46 (within 5.25)
            fail synth_cells: 55698, recorded as 54204 (within 1.08e+03)
    SIGNOFF FAIL position_decoder_eco1 (not signed off): 29 passed; failed: record

Its frozen check passed against the new base, its goals too (cells added
and moved within the ECO limits, 208.98 mW against 223), setup +0.403 ns,
hold +0.089 ns. ECO 2's sign-off was still running when this record was
written, and the project's scripts had not run.

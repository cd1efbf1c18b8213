Run 22: memory clock gates and reads at even columns
====================================================

Run 21 showed the 14 SRAM macros drawing 66.96 mW from Liberty, the same
for every macro whatever its accesses, because the macros' Liberty charges
each rising edge of ``clk0`` and ``clk1`` whether the port is selected or
not. The frame banks' port 1 was also read in every cycle of a sweep, three
times in four for a word that the capture register already held.

Two RTL changes followed, each built to GDS with the flow at the Makefile's
thread counts and measured by sign-off's power check alone:

* A clock gate on each port of every macro (commit 5dcb60c), enabled by the
  port's chip select, with ``test_mode`` or ``scan_en`` as test enable, and
  an assertion beside each gate that it opens only in a cycle that selects
  the port.
* Reads of the frame banks' port 1 at even columns only (commit 17d1759).
  One read a word would put the map write of positions whose last column is
  odd 12 cycles after the read address, beyond the ten cycles that the
  requirements allow, so the column reader reads twice a word.

.. list-table:: Sign-off's power check, tt_025C_1v80, workload run
   :header-rows: 1

   * - kind (mW)
     - release 1.1 (run 21)
     - gates only
     - gates and even columns
   * - SRAM macros, Liberty
     - 66.96
     - 21.33
     - 14.06
   * - SRAM macros, fixed
     - 70.00
     - 70.00
     - 70.00
   * - registers
     - 44.87
     - 44.80
     - 44.78
   * - clock tree
     - 35.18
     - 35.47
     - 36.05
   * - repair buffers (``rebuffer``)
     - 26.91
     - 27.51
     - 22.63 (top-level names only)
   * - clock gates
     - 0.33
     - 0.45
     - 0.46
   * - power_mw
     - 262.04
     - 217.49
     - 208.58

The gates alone take 44.55 mW off, the reads at even columns 8.91 mW more,
20.4% in all against the 15% asked for. The frame banks fall from 32.32 to
7.91 mW, the map banks from 23.11 to 5.97 and the log banks from 11.52 to
0.18. The tree gains 28 gates with a buffer each behind the busiest, which
costs about 0.9 mW. The last column's rebuffer figure counts only cells with
top-level names, not those inside the tiles.

The base with both changes placed and routed with no global-route overflow
at either route stage (18 and 2 rounds of rerouting) and 0 router
violations. Synthesis gave 55,328 cells against 54,536 and 599,980 um2 of
standard cells against 597,184. The top-level bench passed its 16 runs on
the RTL with ``FIGURE frame_cycles 3721`` as before, and the unit benches
54 of 54.

Sign-off's timing, clock and constraint checks on this layout passed (setup
+0.403 ns, hold +0.089 ns, clocks 16 of 16), but its electrical check found
one pin over the slew limit:

.. code-block:: text

    fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew57467/A 0.7748 ns (at most 0.75)

The second detailed route had led that net 1.48 mm round the channel
between frame banks F2 and F3 for a distance of 0.44 mm, and the flow's
extraction read 0.73 ns there, under the limit. The detailed stage now
extracts the second route, repairs the nets within 10% of the limits, and
routes the changed nets a third time (commit cd1ef0e). On this base that
took 2 buffers and 1 resize, with 0 router violations and no edge over after
the third session's rounds. The route overflow check now takes the worst of
a stage's sessions, so that an earlier session with edges over fails it.

The ECO stages ran on the base before that fix, with both patches applied
to the new RTL (the tie hold's rewritten at its new line numbers only). ECO
1 left 125, 155 and 2 gcell edges over before its three detailed routes and
ECO 2 0 and 125, against 108, 130, 0 and 0, 60 on release 1.1; every
detailed route was clean. Their flow slacks were +0.086 and +0.274 ns.
On the base with the third detailed route they ran again: ECO 1 left 125
and 153 edges over before its two detailed routes and ECO 2 0 and 26, ECO 1
added 220 cells and moved 41 (limits 250 and 864 by the project's count),
ECO 2 added 25 and moved 1, and ECO 1's flow slack was +0.299 ns.

Sign-off's power check alone on ECO 2's layout, revision B, gave
``power_mw=208.99`` against 262.5 mW in release 1.1. Not run here:
sign-off's other checks, which run 23 makes on the release commit, and the
power of ECO 1's layout on its own.

Run 40: a queue of corners between the peak finder and the fitter (trial)
=========================================================================

Run 39 found a frame that takes 5,001 cycles, because at every change of row
of corners the fitter finishes the five corners in hand and waits while the
peak finder scans the empty row below. We tried a small queue of corners
between the two units on the RTL, to learn how deep it must be and what it
costs. The trial is not in the design. ``40_corner_queue.patch`` holds it
(``git apply`` on commit 0016526): ``rtl/corner_queue.sv``, its place in
``rtl/position_decoder.sv`` and ``design.json``, the hand-over bench fed
through the same queue, and the frame period case's limit.

The queue holds corner words in entries that load on their own gated clocks,
and the end token in one flag beside them, which leaves once every corner
before it has left. The peak finder then sees the queue's ready, not the
fitter's, so it runs on into the next row while the fitter works.

.. list-table:: Depth against the worst period and the queue's area
   :header-rows: 1

   * - depth
     - worst frame, block bench (cycles)
     - worst map, hand-over bench (cycles)
     - queue synthesized alone (um2)
     - flops
   * - none (the design)
     - 5,001
     - 5,001
     - 0
     - 0
   * - 1
     - 4,891
     - 4,891
     - 658
     - 29
   * - 2
     - 4,640
     - 4,720
     - 1,608
     - 59
   * - 4
     - 4,322
     - 4,406
     - 3,158
     - 116

Depths 6 and 8 ran on 14 heavy maps only (4,149 and 4,067 cycles; 4,650 and
6,120 um2). Every depth passed all 428 runs of ``make frame-period``.

.. list-table:: Depth 2 against the design, cycles between frames
   :header-rows: 1

   * - frame or map
     - design
     - depth 2
   * - pixels_seed1, both benches
     - 5,001
     - 4,640
   * - searched map of seed 1
     - 5,001
     - 4,640
   * - searched map of seed 2
     - 4,979
     - 4,720
   * - rows, ORIENTATIONS 8 and 4
     - 4,784
     - 4,492
   * - columns with steps turned, 0x0A00
     - 4,808
     - 4,556
   * - frame search, seed 21
     - 4,836
     - 4,577
   * - uniform random pixels
     - 3,697 to 3,721
     - one cycle more each

At depth 2 ``make lint``, ``make unit`` (57 runs), ``make frame-words`` (12)
and the locked top-level testbench's 12 tests passed, and ``make
frame-period-case`` failed at a limit of 4,400 as it must. The queue adds a
cycle of latency, so sparse frames take one cycle more. A short hill climb
over maps on the changed RTL raised depth 1's worst map from 4,891 to 4,919
cycles in about 440 generations, and depth 2's from 4,720 to 4,770, still
rising. Two longer climbs on depth 2 with the patch applied, from the
seed 2 map, side by side,

.. code-block:: text

    python3 tests/unit/frame_period/search_period.py --seed 31 --generations 3500 --jobs 1 --start searched_seed2 --output build/unit/period_search/queue_seed31
    python3 tests/unit/frame_period/search_period.py --seed 32 --generations 3500 --jobs 1 --start searched_seed2 --output build/unit/period_search/queue_seed32

reached 4,839 and 4,878 cycles (4,759 and 4,757 at generation 500, 4,838
and 4,877 at 3,000), so depth 2 leaves about 120 cycles to the limit on the
maps found so far and still has no bound. Depth 1 is the only one inside
the cell area goal's room of about 1,400 um2, but with little margin on the
period. Depth 2 is about 200 um2 over it as synthesized, and more once its
59 flops become scan flops.

Synthesis
---------

.. list-table:: Whole design, ``make synth``
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - synthesis period estimate
     - standard-cell area (um2)
   * - the design
     - 62,643
     - 14,005
     - 8.58 ns
     - 651,995
   * - depth 2
     - 61,436
     - 14,064
     - 10.80 ns
     - 649,473

The two areas cannot be compared, because synthesis mapped the trial for a
slower period. Its estimate rose to 10.5 to 11.0 ns for every form of the
queue tried and for an unrelated change (a count delayed by 9 flops), on the
path from the core reset register to the lattice fitter's clock-gate enable,
which the queue does not touch and whose plain timing report gives +7.4 ns
of slack. A module that passes the corners straight through gave the
design's 8.58 ns. So any change to the RTL will first need this estimate
understood.

The RTL patches of ECO 1, ECO 2 and revision C apply to the trial's sources,
and the patched revision C lints clean. No ECO flow ran.

Not covered
-----------

* No placement, routing, sign-off, equivalence, scan or unknown-output run,
  no coverage and no mutants.
* No bound on the period was derived for the trial, and its climbs were
  not run on frames of pixels.
* The specification, the interface's frame order and the design review
  were not written for the queue.

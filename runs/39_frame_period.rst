Run 39: frame period of dense frames
====================================

The frame schedule bounded a frame of 784 corners by the lattice fitter's
own cost, about 4,690 cycles. Frames with a corner on every odd position
took 4,784 cycles at the block's ports, so we measured the period of dense
frames on the RTL, traced where the cycles go and searched for longer ones.
A frame built for it takes 5,001 cycles, one over the requirement.

``make frame-period`` (commit ca118a9, 4 jobs, 1 minute 48 s) generates the
frames and maps at ORIENTATIONS 8 and 4 with
``tests/unit/frame_period/make_frame_period.py`` and runs 428 benches:

* the block bench, the whole block with its SRAM models, six copies of each
  of 59 frames (57 at ORIENTATIONS 4) at a saturated stream, a beat every
  cycle,
* the hand-over bench, the peak finder, the lattice fitter and the map banks
  on 80 maps (76), the frames' maps among them, paced as the sweep writes
  the map rows,
* the same bench with every corner offered at once (``+alone``), which gives
  the fitter's own cost.

The hand-over bench gives the block's period on every one of the 116 frame
runs. 425 runs passed. The built frame pixels_seed1 failed on both benches
and the searched map of seed 1 on the hand-over bench, each at 5,001 cycles
(``signoff/pending``, frame-period).

.. list-table:: Cycles between frame starts, saturated stream
   :header-rows: 1

   * - frame or map
     - PITCH
     - ORIENTATIONS 8
     - ORIENTATIONS 4
   * - rows of corners of alternating polarity (784 corners)
     - 0x06C0
     - 4,784
     - 4,784
   * - the same
     - 0x0700
     - 4,784
     - 4,785
   * - the same
     - 0x0C00
     - 4,791
     - 4,791
   * - columns of alternating polarity
     - 0x04C0 (8), 0x0420 (4)
     - 4,777
     - 4,777
   * - columns, steps turned by about 30 degrees
     - 0x0A00
     - 4,808
     - 4,808
   * - the same
     - 0x0800
     - 4,808
     - 4,496
   * - rows of alternating polarity from map row 39
     - 0x06C0
     - 3,953
     - 3,953
   * - uniform random pixels, default templates
     - 0x0500
     - 3,697 to 3,721
     - 3,697 to 3,720
   * - map: every odd position, drawn orientations and half-pixel steps
       (seed 111)
     - 0x06C0
     - 4,835
     - n/a
   * - map: hill climb, seed 2
     - see its file
     - 4,979
     - n/a
   * - frame: hill climb over frames of single pixels, seed 21
     - 0x0810
     - 4,836
     - n/a
   * - map: hill climb, seed 1 (782 corners)
     - 0x06E0
     - 5,001 (fails)
     - n/a
   * - frame built to give the seed 1 map's corners (pixels_seed1)
     - 0x06E0
     - 5,001 (fails)
     - n/a

Where the cycles go
-------------------

Every frame splits into its first corner's take at cycle 212, the fitter's
work, the fitter's waits and 3 cycles from the frame's indexing to the next
sweep. The rows frame takes 212 + 3,587 + 982 + 3 = 4,784 cycles, while the
fitter alone needs 3,590. The block bench's row trace of the rows frame
shows the waits:

.. code-block:: text

    row 31: 2645 to 2776, 132 cycles, 25 corners taken, fitter busy 95, fitter waiting 10
    row 32: 2777 to 2810, 34 cycles, 3 corners taken, fitter busy 6, fitter waiting 24
    row 33: 2811 to 2942, 132 cycles, 25 corners taken, fitter busy 95, fitter waiting 10

When a row of 28 corners ends, its last five are in hand (the fitter's
corner and arrival register, and the peak finder's stream register, divider
and candidate). The fitter has finished them before the peak finder has
scanned the empty row below and reached the next row's first corner, so
each pair of map rows takes 166 cycles against the sweep's 128, and the
fitter waits 34 of them. The specification's frame schedule gives the
derivation. Corners indexed from the pending store and the waits on the
normal sums add to a pair, so the costs give no bound inside the limit for
every frame.

The hill climb
--------------

``tests/unit/frame_period/search_period.py`` mutates a map of corners
(polarities, orientations, half-pixel steps, moved, added and removed
corners, PITCH), scores each child by the hand-over bench and keeps a child
that is at least as long. Both seeds started from the seed 111 map and ran
side by side, one simulator run each, at about 0.85 s a generation:

.. code-block:: text

    python3 tests/unit/frame_period/search_period.py --seed 1 --generations 4000 --jobs 1
    python3 tests/unit/frame_period/search_period.py --seed 2 --generations 4000 --jobs 1

.. list-table:: Best period by generation
   :header-rows: 1

   * - generation
     - 0
     - 500
     - 1,000
     - 1,500
     - 2,000
     - 2,500
     - 3,000
     - last
   * - seed 1
     - 4,835
     - 4,918
     - 4,944
     - 4,963
     - 4,970
     - 4,988
     - 4,999
     - 5,001 (generation 3,078)
   * - seed 2
     - 4,835
     - 4,874
     - 4,914
     - 4,929
     - 4,948
     - 4,961
     - 4,979
     - 4,979 (stopped at 3,179)

Both were stopped once seed 1 passed 5,000, and neither had levelled off.
The two best maps are ``tests/unit/frame_period/searched/``. The seed 1 map
has 782 corners, of which 154 are indexed from the pending store, and the
fitter waits 987 cycles on it.

A frame of single pixels at one level cannot give that map, because a third
of its corners take half-pixel steps and equal scores suppress the next
corner. Pixels of many levels can. One template of two terms, +1 at (0, 0)
and -1 at (7, 5), gives position ``q`` the sum ``F(q) - F(q + (7, 5))``, so
the pixels of each chain ``q, q + (7, 5), ...`` follow from the sums wanted
along it. The generator writes the map's scores as 40 + ``px`` + ``py``, and
positions that neighbour no corner on an axis take any sum below the scores
around them, which keeps each chain within 0 to 255. With score shift 0 and
corner threshold 40 the model finds the 782 corners of the map, with their
positions, steps and polarities, all at orientation 3 (which folds no
polarity at ORIENTATIONS 8). Through the whole block the frame takes 5,001
cycles between position words and between sweep starts. With a corner
threshold of 100, or other template offsets, 1 to 34 chains had no solution.

A hill climb over frames of single pixels at one level with two- or
three-term templates, scored on the hand-over bench from the model's map
(``--space frame``), rose from 4,808 to 4,836 cycles in 429 generations
(seed 21), and was stopped once the built frame passed the limit:

.. code-block:: text

    python3 tests/unit/frame_period/search_period.py --seed 21 --generations 2000 --jobs 1 --space frame --bench handover --start columns_steep_800 --output build/unit/period_search/frame21

Not covered
-----------

* The hill climbs ran at ORIENTATIONS 8 only, and the 3,078 generations of
  seed 1 were not run again from the start. No search went on from 5,001,
  so how far past the limit a frame can go is not known.
* No bound on the period for every frame was derived.
* The RTL only: no netlist and no ECO revision, and only the benches' reset
  start.

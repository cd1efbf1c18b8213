Run 32: operating range of the decoded word
===========================================

The vote margins do not guard a word against a systematic misread. Every X
window of a frame reads the same stage columns, so a column whose dots read
wrong in every row gives the same wrong window in all twelve row pairs, and
the wrong candidate wins with a margin of 2 or more (margin_flag stays 0).
The same holds for Y windows and rows. We measured on the reference model
the conditions within which a word with both margins at 2 or more is right,
at ORIENTATIONS 8 and 4. No RTL was run.

A word is counted right when x and y both lie within 0.5 cell of the stage
point under the frame centre (modulo 1,023) and the yaw within 2 degrees. A
word with X and Y exchanged is off by about 90 degrees in yaw and is also
counted as swapped. A failed fit gives the all-zero word and is counted
apart, not as wrong.

Frames and settings
-------------------

``model/operating_range.py`` draws each frame with the model's renderer
(16 x 16 samples a pixel, light 200, dark 50, noise 4 grey levels) and
decodes it at both orientation counts with the reset thresholds (corner 80,
pixel 128) and score shift 3. PITCH is the imaged pitch times
``1 + offset``, rounded to 8.8. The stage point is uniform over the code and
the yaw sign is random. A blur is a Gaussian of the given sigma applied to
the rendered pixels, drawn four pixels wider than the frame so that the edge
sees the stage beyond it, with the noise added after the blur. Every draw
comes from the renderer's own hash, so a run is repeatable from its seed.

.. list-table:: Plans
   :header-rows: 1

   * - plan
     - frames
     - dot diameter (cell)
     - imaged pitch (pixels)
     - PITCH offset
     - blur sigma (pixels)
     - yaw (degrees)
     - time on 4 workers
   * - survey
     - 60,000
     - 0.26 to 0.50
     - 4.4 to 5.6
     - 0, +-2, +-5, +-8%
     - 0, 0.5, 0.75, 1.0
     - +-44 (10% at 44 to 45)
     - 1,640 s
   * - check
     - 50,000
     - 0.40 to 0.44
     - 4.8 to 5.2
     - within +-5%
     - 0 to 0.5
     - +-44
     - 1,281 s
   * - edge
     - 20,000
     - 0.40 to 0.44
     - 4.8 to 5.2
     - within +-5%
     - 0 to 0.5
     - 43 to 45
     - 531 s

In the check and edge plans a quarter of the draws of each factor sit at the
ends of its range. The counts per cell of each plan are in
``32_operating_range_survey.csv``, ``32_operating_range_check.csv`` and
``32_operating_range_edge.csv``, each generated with the command on its
first line. The whole run took 58 minutes.

The two frames
--------------

Both frames are at yaw 0, sharp, dot diameter 0.44. They decode wrong with
margins of 2 or more in the model, the second only when drawn with 4 x 4
samples a pixel (``python3 model/operating_range.py frames``):

.. code-block:: text

    stage 375.071, 63.950 pitch 5.36 PITCH 0x0500 samples 16 O 8: x  703.115 y   63.936 quality 0xBF5C corners 133 indexed  92 a 5.237 b 5.355 wrong
    stage 375.071, 63.950 pitch 5.36 PITCH 0x0500 samples  4 O 8: x  703.117 y   63.926 quality 0xBF59 corners 128 indexed  89 a 5.230 b 5.342 wrong
    stage 722.137, 950.638 pitch 5.273 PITCH 0x0546 samples 16 O 8: x  722.153 y  950.652 quality 0xFFB7 corners 183 indexed 183 a 5.310 b 5.269 right
    stage 722.137, 950.638 pitch 5.273 PITCH 0x0546 samples  4 O 8: x  722.149 y   13.949 quality 0x5B2D corners 142 indexed  45 a 5.264 b 4.935 wrong

ORIENTATIONS 4 gives the same outcome for each. At 8 x 8 samples both decode
right, so both frames lie close to an edge of the model's behaviour. The
conditions below exclude both (imaged pitch above 5.2, and the first also by
its PITCH offset of -6.7%).

Survey
------

The dot's centre pixel decides. The sampler thresholds the one pixel that
holds the cell centre, and a dot that covers that pixel only in part reads
near the threshold in every row of its column. We binned the survey's wrong
words by the dot's diameter in pixels (D, diameter times imaged pitch). Each
blur has one band of D in which words are wrong with margins of 2 or more.
Below the band the misreads are scattered and the margins fall under 2,
above it the words are right.

.. list-table:: Survey, ORIENTATIONS 8, yaw within +-44
   :header-rows: 1

   * - blur sigma
     - words with margins >= 2
     - wrong among them
     - wrong at D (pixels)
     - none wrong at D
   * - 0
     - 13,365
     - 161
     - 1.10 to 1.50 (160), 2.55 (1)
     - 1.50 to 2.55
   * - 0.5
     - 11,662
     - 1,014
     - 1.15 to 1.75
     - 1.75 to 2.75
   * - 0.75
     - 5,306
     - 1,139
     - 1.70 to 2.25
     - 2.25 to 2.75
   * - 1.0
     - 1,163
     - 852
     - 2.05 to 2.75
     - none (none drawn above 2.8)

ORIENTATIONS 4 gives 158, 1,019, 1,153 and 850. Across the survey, 10% of
the words with both margins at 2 or more were wrong. The PITCH offset alone
moved nothing at +-8%. Words with margins under 2 were wrong in 98% of
cases. At blur 0.5 or less, dots of 0.46 to 0.50 lost 0.8% (ORIENTATIONS 8)
and 1.6% (ORIENTATIONS 4) of their fits and gave one wrong word at each
count, the sharp one at D 2.55 (dot 0.481, PITCH +8%). At 44 to 45 degrees 3 (ORIENTATIONS 8)
and 4 (ORIENTATIONS 4) of the wrong words with margins of 2 or more had X
and Y exchanged.

.. list-table:: Survey, ORIENTATIONS 8, wrong among words with margins >= 2, blur 0.5
   :header-rows: 1

   * - dot (cell), pitch (pixels)
     - 4.4
     - 4.6
     - 4.8
     - 5.0
     - 5.2
     - 5.4
   * - 0.26
     - 134/135
     - 133/135
     - 103/109
     - 141/176
     - 98/174
     - 66/217
   * - 0.30
     - 117/176
     - 111/226
     - 46/305
     - 25/362
     - 7/352
     - 4/355
   * - 0.34
     - 23/306
     - 6/355
     - 0/381
     - 0/357
     - 0/413
     - 0/411
   * - 0.38 to 0.50
     - 0/1,145
     - 0/1,107
     - 0/1,149
     - 0/1,013
     - 0/1,184
     - 0/1,119

Sharp frames are wrong only at dots of 0.26 to 0.34 (160 of them, at 0.30
only below pitch 4.8) and once at 0.46 to 0.50.

Chosen conditions
-----------------

We took a range that keeps D at 1.92 to 2.29 pixels, 0.17 pixel above the
band at blur 0.5, and that leaves out the two frames:

* dot diameter 0.40 to 0.44 of the cell width,
* imaged pitch 4.8 to 5.2 pixels a cell,
* PITCH within +-5% of the imaged pitch,
* blur sigma at most 0.5 pixel,
* yaw within +-44.5 degrees,
* light and dark levels of about 200 and 50 with the reset thresholds and
  noise of 4 grey levels.

.. list-table:: Check plan, yaw within +-44
   :header-rows: 1

   * - ORIENTATIONS
     - frames
     - fit failed
     - margins >= 2
     - wrong
     - margins < 2
     - worst error of right words
   * - 8
     - 50,000
     - 3
     - 49,997
     - 0
     - 0
     - 0.016 cell, 0.46 degree
   * - 4
     - 50,000
     - 11
     - 49,989
     - 0
     - 0
     - 0.019 cell, 0.33 degree

No wrong word was seen. At a rate of 1 in 1,000, 50 would have been
expected, and every bin of a single factor (the smallest is yaw 40 to 44
with 4,488 frames) would have shown one with a chance of 99%. The rate is
below 6 in 100,000 at 95% confidence for each orientation count. This is
a measured statement on the model, not a proof. The fit failures give the
all-zero word and fall at dots of 0.42 to 0.44.

.. list-table:: Edge plan, words at 43 to 45 degrees
   :header-rows: 1

   * - yaw
     - frames
     - wrong, margins >= 2 (O 8 / O 4)
     - wrong, any margin (O 8 / O 4)
   * - 43 to 44.9
     - 18,981
     - 0 / 0
     - 0 / 0
   * - 44.9 to 44.95
     - 508
     - 0 / 1
     - 0 / 4
   * - 44.95 to 45
     - 511
     - 12 / 21
     - 83 / 102

Every wrong word with margins of 2 or more at the edge has X and Y
exchanged. At 44.5 to 45 degrees,
0.24% (ORIENTATIONS 8) and 0.44% (ORIENTATIONS 4) of the frames gave a
swapped word with margins of 2 or more, and 1.7% and 2.1% a wrong word with
any margin. None was seen below 44.9 degrees (1,421 frames at 44.75 to
44.9, 2,507 at 44.5 to 44.75). We state 44.5 degrees, which leaves 0.4
degree to the first wrong word seen (44.93 degrees, ORIENTATIONS 4).

Not covered
-----------

* Noise other than 4 grey levels, other light and dark levels, other pixel
  or corner thresholds and score shifts.
* Blur between 0.5 and 0.75 in the survey, so the blur limit's own margin is
  not known. A disc-shaped defocus, lens distortion, uneven lighting and
  print defects (dot offset, dot shape, cell size) were not modelled.
* ORIENTATIONS 5 to 7, 9 and 10, and the tie hold of revisions B and C.
* The RTL. The figures are the model's, and the second frame shows that a
  coarser render moves frames near the band's edge.

Correlator band and global-route overflow
=========================================

Re-running the layout of run 05 unchanged gave 80 overflowing gcell edges at
the first global route, 1,330 after the route stage's repair (about 2,000
hold buffers and 18,000 resized cells) and its incremental re-route, and a
routed WNS of -0.072 ns. The congestion map put every overflowing edge inside
the correlator band, on the tiles' tree and window nets, and not in the
60 um gaps between the frame banks. The placer had filled the band to its
density target (42 to 52% cell area in every 200 um square), while the map
channel and the north strip beside it held 1 to 7%. The band's area, not its
exits, was the limit, which is why more padding or a lower density before
had only pushed logic across the frame rows.

Fix: the map channel shrinks from 190 to 70 um and the band grows from 620
to 872 um; tile cells get three sites of padding and the density target is
0.42. The tiles then place at 27 to 34% and the band's east end at 41 to 43%.
The repairs from the clock tree on see 1.4 ns of setup uncertainty at the
compare's end registers, which is taken off before every report.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - overflow (first, after repair, last re-route)
     - WNS slow
     - hold slow / fast
     - compare
   * - run 05 again
     - none
     - 80, 1,330, 177
     - -0.072
     - 0.422 / 0.102
     - 0.610
   * - band 800
     - two sites of padding
     - 293, 158, 0
     - +0.470
     - 0.449 / 0.103
     - 0.845
   * - band 800
     - three sites, density 0.42
     - global route failed, 1,602 nets across the south frame row
     -
     -
     -
   * - band 872
     - three sites, density 0.45
     - 126, 94, 2
     - +0.233
     - 0.502 / 0.100
     - 1.401
   * - band 872
     - three sites, density 0.42 (adopted)
     - 104, 51, 4
     - +0.270
     - 0.508 / 0.107
     - 1.643
   * - band 872
     - three sites, density 0.43
     - 215, 159
     - +0.174
     - 0.520 / not run
     - 1.533

All runs were at four threads and had no router violation; the adopted run
repeated exactly from a clean build folder. Four sites of padding, or a
density of 0.40, spilled logic south of the frame rows again. Lowering the
met1 and met2 adjustments to 0.25 and 0.2 left 23 edges, but was not adopted,
because it changes what is measured rather than the layout.

Open: overflow is 51 edges (52 tracks) after the route stage, not zero. It is
diffuse, about one track over on scattered edges, and the results jump by a
factor of two between neighbouring densities, so a further cut needs another
lever, such as keeping the back-end units out of the band's east end.

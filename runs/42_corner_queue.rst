Run 42: a corner queue of 40 between the peak finder and the fitter
===================================================================

A frame of pixels built for it took 5,001 cycles between position words
(run 39), because the peak finder held one corner at a time and scanned a map
row without corners only after the fitter had taken its last corner. Run 40
showed that a queue of corners between the two units overlaps the scan with
the fitter's work, but a depth that only a search had tried gave no bound. We
made the queue part of the design and sized it from the derivation in the
specification (Frame buffers and the frame schedule), not from a search.

Depth
-----

The derivation follows the chain of waits back from a frame's last piece of
work. Where the chain passes a full queue, the corners that the fitter works
on while the peak finder scans on are taken out of the chain, and the scan
takes their place. The scan that no corner count pays for is at most two map
rows of positions, 68 cycles, plus 10 to bring the next corner to the fitter
and 2 for the queue's hand-over: 80 cycles. The corners taken out are worth
at least 2 cycles each, and at least 5 for all but the 32 that the pending
store can hold. A depth of ``Q`` takes out ``Q + 1`` corners:

.. list-table:: Worth of the corners taken out against the 80-cycle scan
   :header-rows: 1

   * - depth
     - corners taken out
     - worth (cycles)
     - margin (cycles)
   * - 24
     - 25
     - 50
     - -30
   * - 34
     - 35
     - 79
     - -1
   * - 36
     - 37
     - 89
     - 9
   * - 40
     - 41
     - 109
     - 29

We chose 40, whose margin also covers the scan's small terms (1.4 cycles for
each corner the peak finder finds on its way). The bound for any frame is
then 4,799 cycles, at a last wait in map row 3.

Frame period
------------

``make frame-period`` on the RTL with the queue of 40, 428 runs,
all passed. The hand-over bench now also checks every frame's period and the
fitter's work against the specification's bounds for its corner count.

.. list-table:: Cycles between frame starts, saturated stream, ORIENTATIONS 8
   :header-rows: 1

   * - frame or map
     - run 39 (no queue)
     - queue of 40
     - bound
   * - rows of corners of alternating polarity, PITCH 0x06C0
     - 4,784
     - 3,986
     - 4,799
   * - the same, PITCH 0x0C00
     - 4,791
     - 4,206
     - 4,799
   * - columns of alternating polarity
     - 4,777
     - 4,197
     - 4,799
   * - columns, steps turned by about 30 degrees, PITCH 0x0A00
     - 4,808
     - 3,975
     - 4,799
   * - frame: hill climb over frames of single pixels, seed 21
     - 4,836
     - 4,000
     - 4,799
   * - map: hill climb, seed 1 (782 corners)
     - 5,001
     - 4,054
     - 4,799
   * - frame built to give that map's corners (pixels_seed1)
     - 5,001
     - 4,054
     - 4,799
   * - uniform random pixels, default templates
     - 3,697 to 3,721
     - 3,698 to 3,722
     - n/a

At ORIENTATIONS 4 every frame takes the same or fewer cycles. Two hill climbs
over maps on the hand-over bench with the queue of 40, one from the seed 1
map and one from seed 7, reached 4,104 and 4,115 cycles in 1,500
generations each (``search_period.py --generations 2500``, stopped there);
they are a check of the bound, not its basis. ``make frame-period-case``
runs the hand-over bench with a queue of one corner, which must fail the
bound on pixels_seed1: 4,891 cycles against 4,799.

Synthesis and layout
--------------------

The queue holds 40 corner words of 27 bits in entries that load on their
own gated clocks, 1,080 flops. Synthesis gives 677,287 um2 of
cells against 651,995 um2 for release 1.3 (3,910,218 um2 with the macros,
63,563 cells). Its estimate of the period jumped from 8.67 ns with a queue
of 24 to 10.67 ns with 40: the latest path runs from the core reset register
to the fitter's clock-gate enable through the reset net's buffers, which the
estimate counts as built, and the netlist is built for 9.05 ns. The layout
buffers that net and times the path in full, so the netlist stands.

The placement of the correlator band changed from draw to draw of the
global placer, and with the deeper queues the default draw split the
compare in two and spread the tiles: a tile's window register lay 10 wire
buffers from its adder tree, and the base ended at -2.831 ns. We placed the
depth-40 netlist with three draws of the placer and, for comparison, the
other depths with the default draw. Area is the final report's cell area
with taps.

.. list-table:: Base layouts with the queue's entries as an unpacked array,
   ``make final``, 4 threads
   :header-rows: 1

   * - depth, draw
     - route stage overflow
     - detailed stage overflow
     - final setup slack (ns)
     - final hold slack, fast (ns)
     - cell area with taps (um2)
   * - 24, default
     - 0
     - 0, 0
     - +0.258
     - +0.100
     - 1,081,276
   * - 34, default
     - 39
     - 0, 0
     - -0.668 (1 endpoint, pix_data[26])
     - +0.101
     - 1,092,250
   * - 40, default (draw 1)
     - 11
     - 3, 3
     - -2.831 (64 endpoints)
     - +0.106
     - 1,125,758
   * - 40, draw 2
     - 7
     - 0, 0
     - +0.180
     - +0.102
     - 1,101,015
   * - 40, draw 3
     - 141
     - 1, 0
     - +0.167
     - +0.101
     - 1,098,028

Sign-off's comparison of the netlist with the RTL then stopped on draw 2:
the entries, an unpacked array written at 40 entries on 40 gated clocks,
elaborate to a memory cell that maps to no library cell
(``read_slang: these cells are in no Liberty file and no [[macro]]:
$mem_v2``). Declared as a packed array they are plain registers. Synthesis
gives the same 63,563 cells and 3,910,218 um2, and only the entries'
register names change, from ``entries[e][b]`` to ``entries[27 e + b]``, but
the placement moved with the names, so we placed the packed form again:

.. list-table:: Base layouts with the entries as a packed array, depth 40
   :header-rows: 1

   * - draw
     - route stage overflow
     - detailed stage overflow
     - final setup slack (ns)
     - cell area with taps (um2)
   * - 2
     - 345
     - 0, 0
     - +0.245
     - 1,110,641
   * - 3
     - 119
     - 4, 0
     - +0.106
     - 1,112,570
   * - 4
     - 3
     - 7, 7
     - -4.980 (18 endpoints)
     - 1,119,741
   * - 5
     - 110
     - 0, 0
     - -0.219 (8 endpoints)
     - 1,115,017

The design keeps draw 3 (``place_seed`` in the placement settings, units in
``42_units.png``): timing
met with fewer overflow edges than draw 2, whose 345 are more than release
1.3's 184. Release 1.3's base had 1,069,135 um2 on the same measure; by
sign-off's measure, without taps, the base has 1,058,220 um2 against
1,014,786 um2, so the queue adds 43,434 um2 as laid out with its repair and
tree cells, against about 25,300 um2 of synthesized cells. The cell area
goal takes that figure.

Not covered here: the draws were judged on the base alone, before the ECOs,
and only by the final timing and the overflow counts; a depth of 36 passed
the derivation but its default draw failed timing (-0.415 ns after the
route stage) and was not placed again.

Absolute position decoder: specification
========================================

The position decoder takes one 64 x 64 frame of 8-bit pixels of the encoded
checkerboard on the stage, finds the checkerboard corners, fits the lattice,
samples the dot in each cell and decodes the absolute stage position. It is
one flat level, ``position_decoder``, in sky130hd at 104 MHz with 14 SRAM
macros of the kit. Results leave as a 96-bit position word. Registers sit
behind a 32-bit AXI4-Lite port. What is seen at the ports and registers is
given in the interface specification (*Absolute position decoder: interface*).

This document is the specification that the reference model, the RTL, the
testbench and the layout are built from. Every rule that the model and the
RTL must agree on to the bit is stated here. Where it departs from the
architecture plan, the section *Departures from the architecture plan* says
so and why.

Units and data flow
-------------------

Data flows as a U: in at the north-west, down through the frame banks and the
correlator, east along the map row, up the east column to the position word at
the north-east.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - memories
   * - ``pixel_ingest``
     - accepts the pixel stream and writes each row to frame bank ``row mod 8``
     - frame banks, port 0
   * - ``frame_control``
     - owns the two frame buffers, starts each sweep, copies the per-frame
       settings, keeps busy and the frame and error counts
     - none
   * - ``frame_bank`` (x8)
     - wrapper of ``sky130_sram_1kbyte_1rw1r_32x256_8``, written on port 0
       and read on port 1, with a capture register for the column reader and
       one for the sampler, and a clock gate on each port
     - F0 to F7
   * - ``correlator``
     - column reader, column bus, ORIENTATIONS template tiles, compare and map
       writer
     - frame banks port 1, map banks port 0
   * - ``template_tile`` (x ORIENTATIONS)
     - window shift register, template, term select, carry-save tree and
       final adder of one orientation
     - none
   * - ``map_bank`` (x4)
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8`` with read capture and
       a clock gate on each port
     - M0 to M3
   * - ``peak_finder``
     - non-maximum suppression, sub-pixel interpolation, corner stream
     - map banks port 1
   * - ``lattice_fitter``
     - lattice index assignment, normal equations in two banks, solve
     - none
   * - ``bit_sampler``
     - reads the centre pixel of 13 x 13 cells and forms the bit matrix
     - frame banks port 1 (in the cycles the column reader leaves free)
   * - ``log_table_builder``
     - after core reset, steps the sequence generator 1,023 times and writes
       the log table
     - log banks port 0
   * - ``log_bank`` (x2)
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8`` with read capture and
       a clock gate on each port
     - L0, L1
   * - ``window_decoder``
     - forms the row and column windows, looks them up and votes
     - log banks port 1
   * - ``position_output``
     - yaw by CORDIC, X and Y with a 16-bit fraction, quality, the position
       word
     - none
   * - ``axi_lite_slave``
     - AXI4-Lite protocol, in the AXI domain
     - none
   * - ``control_registers``
     - every programmable register and the read mux, in the core domain
     - none
   * - ``reset_control``, ``reset_sync``, ``clock_gate``
     - reset sequencing, the two-flop synchronizer wrapper, and the wrapper of
       ``sky130_fd_sc_hd__sdlclkp_1``
     - none

Frames move through the units in order. A frame is received into a free
buffer, swept by the correlator while the peak finder trails it, indexed and
accumulated by the lattice fitter during the sweep, solved during the next
frame's sweep, sampled, decoded and sent. The handoff between units is a
valid and ready handshake that carries one frame's results.

Coordinates and conventions
---------------------------

* Pixel ``(x, y)`` is column ``x`` and row ``y`` of the frame, both 0 to 63,
  with ``y`` increasing downwards. Positions on the image are given in edge
  coordinates, in which pixel ``(x, y)`` covers ``[x, x+1) x [y, y+1)``.
* Angles are measured from the +x axis towards +y.
* ``div(N, D)`` is the integer quotient of N by D rounded toward zero.
  ``N >>> s`` is the arithmetic shift right (rounding toward minus infinity).
  ``mod`` gives a result in ``[0, D)``.
* All arithmetic below is exact on integers. The RTL must size every word so
  that no intermediate value overflows over the ranges given here.

Pixel stream and frame banks
----------------------------

A beat carries four pixels, pixel ``k`` of the beat in bits ``8k+7:8k``. A
frame is 1,024 beats, 16 to a line and 64 lines, and beat ``n`` of the frame
holds pixels ``x = 4 (n mod 16) + k`` of row ``y = n div 16``. The first beat
carries ``pix_frame_start`` and the 16th beat of every line carries
``pix_line_end``.

Ingest rules, for each beat that is accepted (``pix_valid`` and
``pix_ready``):

* While CONTROL.enable is 0, every beat is dropped. A frame being received
  when enable falls is discarded at once, and its buffer is freed.
* Waiting for a frame, a beat with ``pix_frame_start`` 1 and
  ``pix_line_end`` 0 starts a frame in a free buffer and is written as its
  beat 0. Every other beat is dropped.
* In a frame at beat ``n`` (1 to 1,023), a beat with ``pix_frame_start`` 1
  discards the frame and is taken as beat 0 of a new frame in the same buffer
  (when its ``pix_line_end`` is 0; otherwise it is dropped too). A beat whose
  ``pix_line_end`` differs from ``n mod 16 == 15`` discards the frame and is
  dropped. Any other beat is written. Beat 1,023 completes the frame.
* Each discarded frame adds one to STATUS.error_count.

``pix_ready`` is a register. It is 0 during core reset and in the cycle after
it, and otherwise 1 while enable is 0, while a frame is being received, or
while a buffer is free. A frame waiting for a buffer therefore stalls the
stream before its first beat, never inside it.

Frame bank layout. Row ``y`` of buffer ``B`` (0 or 1) lies in bank
``y mod 8`` at words ``128 B + 16 (y div 8) + (x div 4)``, with pixel ``x`` in
byte ``x mod 4`` (bits ``8 (x mod 4) + 7 : 8 (x mod 4)``). Each bank holds
eight rows of each buffer, 256 words in all.

Frame buffers and the frame schedule
------------------------------------

``frame_control`` keeps each buffer in one of five states: free, filling,
full, swept and held. A buffer is taken at a frame start, becomes full at beat
1,023, is swept in the order the frames completed, and is held after its sweep
until the bit sampler releases it, or until the fit fails, which releases it
at once. A discarded frame frees its buffer.

A sweep starts when a full buffer waits, the correlator and the peak finder
are idle (the previous frame's peak finding has ended), and the lattice fitter
has a free bank of sums. At that cycle the score shift, the corner threshold,
the pitch and the pixel threshold are copied from the registers, and these
copies travel with the frame. STATUS.busy is 1 while any buffer is not free or
any unit holds a frame.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles per frame
     - overlap
   * - ingest, 1,024 beats
     - 1,024 at full stream rate
     - into the free buffer during decode
   * - correlator sweep
     - 3,648
     - back to back across frames
   * - peak finder
     - trails the sweep by two map rows. Unless the corner queue is full it
       ends at most 76 cycles after the last map row is written: a last row
       of 28 corners takes 69 cycles (33 without corners), and its last
       corner, its signature and the end token take 7 more
     - none, the next sweep waits for it
   * - lattice fitter, index assignment
     - at most 4,465 (below)
     - none, the next sweep waits for it
   * - lattice fitter, solve
     - 600 budget
     - during the next frame's sweep, on the second bank of sums
   * - bit sampler
     - 369 at most, 200 outside a sweep (see *Bit sampler*)
     - during the next frame's sweep
   * - window decoder and output
     - 300 budget
     - during the next frame's sweep

While the fitter keeps pace with the peak finder, the period is the sweep plus
the peak finder's tail, about 3,800 cycles against the 5,000 limit. A buffer is back in use after its sampling,
within 600 + 369 = 969 cycles of the next sweep's start (the solve's and the
sampler's bounds), which leaves more than 2,600 cycles to receive the next
frame at full stream rate. A frame's position word comes at most
600 + 369 + 300 = 1,269 cycles after the next sweep starts, and that sweep
reloads MAP_SIGNATURE 3,648 cycles after its start, so the signatures of the
frame whose word came last can be read for at least 3,648 - 1,269 = 2,379
cycles after the word. The workload testbench prints
``FIGURE frame_cycles N``, the cycles between consecutive position words at a
saturated stream.

Corners pass from the peak finder to the lattice fitter through the corner
queue, 40 corners deep, so the peak finder waits for the fitter only while
the queue is full. A frame has at most 784 corners. Of two 8-adjacent
positions the later must beat the earlier and the earlier must at least match
the later, so no two corners touch, and each 2 x 2 block of positions holds
at most one. Two adjacent map rows therefore hold at most 28 corners, and a
corner on every odd position from 1 to 55 gives 784, 28 in each odd map row
with the even rows empty. The fitter spends

* 39 cycles on the anchor, which are its take, the 36-cycle step set-up, its
  push and the take of the next corner,
* 5 cycles on a corner matched in the older half of the indexed store, 3 on
  a match in the newer half and 2 on a corner without a match,
* 3 more on a corner later indexed from the pending store, its push and its
  compare of the pending store,
* up to 2 more on a push that follows the one before within 2 cycles,
  because the normal sums take a corner every 3 cycles (at most 255
  corners),
* 1 cycle to mark the frame indexed.

A corner thus costs at most 5 cycles besides the waits on the normal sums,
and the fitter's work on a frame of ``n`` corners is at most
``W(n) = 39 + 5 (n - 1) + 2 min(n, 255) + 1`` cycles, 4,465 for 784.

The period follows from the chain of waits that ends at the frame's last
piece of work. Going back from it, the fitter works without a wait back to
the corner ``c`` whose take ended its last wait for a corner. Corner ``c``
reached the fitter either on the peak finder's own pace from the sweep, or
behind a full queue.

* On the sweep's pace. The peak finder starts map row ``r`` once row
  ``r + 1`` is written, at 64 cycles a row, and scans a pair of rows in at
  most 103 cycles, so a corner of row ``r`` is taken at most
  ``213 + 64 (r - 1) + 34`` cycles into the sweep (213 for position 1 of row
  1, 34 for a row's scan).
* Behind a full queue. The queue took the corner that the peak finder held two
  cycles after the fitter started the corner 41 places before it. The chain
  then runs back into the fitter's work, and the held corner and the 40 before
  it, with any that the peak finder finds on its way on to ``c``, are worked
  on while the peak finder scans. Each of them would cost the chain at least 2
  cycles, and at least 5 unless it went to the pending store to be indexed
  later. The pending store holds 32, so these corners are worth at least
  32 x 2 + 9 x 5 = 109 cycles of the count ``W``. The peak finder's scan on to
  ``c`` takes 34 cycles for each map row of positions it passes, 10 more to
  bring ``c`` to the fitter and at most 1.4 for each corner it finds on the
  way. Count the corners by pairs of rows. A scan that passes a whole pair
  without a corner takes 28 corners, 140 cycles, out of the count, and one
  that ends or starts a pair in a row without corners takes out the blocks it
  passes in the pair's other row, 5 cycles for every 1.2 cycles of scan. What
  is left over is at most two rows of positions, 80 cycles with the 10 and the
  2, less than the 109. So a wait behind a full queue never makes the chain
  longer than the count without it.

Corners of rows before ``r`` can still be in the pending store when ``c`` is
taken, at most 32, whose indexing adds 3 cycles each. The period of a frame
whose last wait ends in map row ``r`` is therefore at most

``213 + 64 (r - 1) + 34 + W(min(n, 28 ceil((56 - r) / 2))) + 96 + 3``,

without the 96 for ``r = 1``, with 3 cycles from the frame marked indexed
to the next sweep. Over ``r`` this is largest at ``r = 3``, where it gives
4,799 cycles for any frame, against the 5,000 limit. The hand-over bench
checks every frame's period and the fitter's work against these bounds.

The frame period benches measure dense frames (run 42). They stream 59
frames of pixels (57 at ORIENTATIONS 4) through the whole block at a
saturated stream, most of them single bright pixels with programmed two-term
templates, and run 80 maps of corners (76) on the peak finder, the corner
queue and the fitter at the sweep's pace. The longest is the rows frame at
PITCH 0x0C00, at 4,206 cycles; at PITCH 0x06C0 it takes 3,986, and the
frame of pixels pixels_seed1, built from a searched map of 782 corners,
4,054. Frames of uniform random pixels with the default templates take
3,698 to 3,722.

Correlator
----------

Templates
~~~~~~~~~

Template ``k`` holds 64 ternary terms ``t_k(u, v)`` for window column ``u``
and row ``v`` (0 to 7). Term ``n = 8v + u`` is in word ``n div 16`` of
TEMPLATE[k], bits ``2 (n mod 16) + 1 : 2 (n mod 16)``, coded 01 for +1
(add), 10 for -1 (subtract) and 00 or 11 for 0. The template registers sit
inside each tile, are written through ``control_registers`` and reset to 0.

The default template of orientation ``k`` (which firmware loads, and which
the model and testbench use) is drawn for the angle
``theta_k = -45 + (k + 0.5) 90 / ORIENTATIONS`` degrees. For the pixel centre
at ``(dx, dy) = (u - 3.5, v - 3.5)`` from the window centre, with
``s = dx cos theta + dy sin theta`` and ``r = -dx sin theta + dy cos theta``,
the term is 0 where ``|s| < 0.5`` or ``|r| < 0.5``, +1 where ``s r > 0`` and
-1 where ``s r < 0``.

Scores and map entries
~~~~~~~~~~~~~~~~~~~~~~

The window at position ``(px, py)``, 0 to 56 each, covers pixels
``px .. px+7`` and ``py .. py+7``. For every orientation

* ``S_k = sum over u, v of t_k(u, v) p(px + u, py + v)`` (signed, at most
  16,320 in magnitude),
* ``score_k = min(|S_k| >>> shift, 2047)``, with ``shift`` the frame's
  copy of CONTROL.score_shift,
* ``polarity_k = 1`` where ``S_k < 0``.

The compare picks the orientation ``k*`` with the greatest ``score_k``, the
lowest index on a tie. The map entry is 16 bits,
``{score[10:0], polarity, orientation[3:0]}`` of ``k*``.

A checkerboard corner turned by 90 degrees has its colours inverted, so one
template scores both corner polarities, one positive and one negative. The
absolute value finds every corner, the polarity bit tells them apart, and the
orientations cover 90 degrees.

The sweep also tracks the frame orientation: the ``k*`` of the first position
in raster order that holds the frame's greatest score. For a frame whose
scores are all 0 that is position ``(0, 0)``, whose ``k*`` under the tie hold
is the history ``h``. It is reported in STATUS.frame_orientation when the sweep ends, and
the first ECO's history register takes it from there.

Map writes and the map signature
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Map row ``py`` lies in map bank ``py mod 4`` at words ``29 (py div 4) +
(px div 2)``, position ``px`` in half ``px mod 2`` (bits ``16 (px mod 2) +
15 : 16 (px mod 2)``). Each entry is written alone with a two-byte write mask.
A bank holds 15 rows, 435 of its 512 words.

The map signature is a CRC of every entry of the sweep in write order
(raster order), initialised to ``0xFFFFFFFF`` at the sweep start. For each
entry ``e`` and each bit ``i`` from 15 down to 0:
``f = crc[31] xor e[i]``, then ``crc = (crc << 1) mod 2^32``, and where f is 1,
``crc = crc xor 0x04C11DB7``. It is copied to MAP_SIGNATURE when the sweep
ends. The testbench checks every map entry of every frame through it.

Column reader and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep runs in raster order, one window row per pass: for ``py`` from 0 to
56 and column ``c`` from 0 to 63, one column a cycle. The column reader
reads all eight frame banks in the cycles with an even ``c``, at the word that
holds column ``c`` of each bank's row in the window (bank ``b`` holds row
``y_b = py + ((b - py) mod 8)``). The column reader's capture register loads
once after each column read and holds the word for the odd column that
follows. A word holds
four columns, but one read a word, at its first column, would take the last
column's data three cycles old and put its map write 12 cycles after the read
address, beyond the ten cycles allowed; two reads a word keep that to ten and
halve the reads of a sweep. The reader selects byte ``c mod 4`` of the held
word and rotates the bytes into
window-row order (row ``v = (b - py) mod 8`` on lanes ``8v+7:8v``), so every
column takes the same number of cycles. This 64-bit column bus is registered
and broadcast to the tiles. Each tile keeps its own 8 x 8 window shift
register (512 flops), which holds columns ``c-7 .. c`` and gives position
``px = c - 7`` from ``c = 7`` on. A row therefore takes 64 cycles and a sweep
``57 x 64 = 3,648`` cycles.

.. list-table:: Read address to map write
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - read address registered at the macro (even columns)
   * - 1
     - macro output after the falling edge, captured at the rising edge, and
       held for the odd column after
   * - 2
     - column select and rotate, column bus register
   * - 3
     - tile window shift register
   * - 4
     - term select and five carry-save levels
   * - 5
     - last five levels, three rows registered
   * - 6
     - final adder with its negation beside it, magnitude register
   * - 7
     - shift and saturation beside the compare, score register
   * - 8
     - compare, map entry register
   * - 9
     - map write

Subtracted terms enter the tree as the inverted pixel, and their +1
corrections ride in as extra tree bits. The final adder forms the sum and
its negation side by side, so that the magnitude is a select rather than an
increment behind an adder. The shift and saturation of cycle 7 share their
cycle with the long wires from the tiles to the compare. The compare
checks side by side, for each orientation, that its key beats every lower
index and that no higher index beats it, which is one key comparison per
orientation pair and reached 4.4 ns where a balanced tree reached 7.7 ns.

Each position is written exactly 9 cycles after the cycle that takes its last
column, and that column was read in the same cycle or the one before, so the
read-to-map-write latency never exceeds 10 cycles. Positions whose last
column is odd take exactly 10, which leaves no room for another register
stage between the frame banks and the map, in the base or in an ECO.
Assertions in the correlator check the 9 cycles for every position and the
read in the column's cycle or the one before.

Each tile is its own kept hierarchy, and its window registers are kept, so
that synthesis cannot merge the equal windows back into one broadcast of 4,096
loads. What remains broadcast is the column bus, 64 nets with
ORIENTATIONS loads each, spread over the correlator band. The slides
*TSteiner: Timing-driven Steiner Point Refinement* show that moving the
Steiner points of such nets before routing recovers sign-off slack, at an
average gain of about a tenth of the worst slack on their benchmarks. We
first rely on the placer's timing-driven mode, buffering and the tiles'
placement in the band, and keep that refinement in reserve for the column
bus if its nets set the worst paths after global routing. The compare keeps at least 1 ns of setup slack at the slow corner, so
that the first ECO's tie bit fits.

Peak finder
-----------

The peak finder reads the map through port 1 of the map banks, three map rows
at once (one from each of three banks), and starts on row ``py`` once map row
``py + 1`` has been written. Position ``(px, py)``, with both in 1 to 55, is a
corner when its score ``s`` is at least the frame's corner threshold, greater
than the scores of ``(px-1, py-1)``, ``(px, py-1)``, ``(px+1, py-1)`` and
``(px-1, py)``, and at least those of ``(px+1, py)``, ``(px-1, py+1)``,
``(px, py+1)`` and ``(px+1, py+1)``. The strict and non-strict sides keep
exactly one of two equal neighbours, and a flat region gives no corner.

Sub-pixel interpolation is parabolic along each axis. With ``sm`` and ``sp``
the scores of the left and right neighbours, ``D = 2 s - sm - sp`` and
``dx = div(16 (sp - sm), D)``, or 0 where ``D`` is 0. ``dy`` comes alike from
the upper and lower neighbours. The rule above makes ``|dx|`` and ``|dy|`` at
most 16. The corner lies at

* ``cx = 32 (px + 4) + dx`` and ``cy = 32 (py + 4) + dy``, in units of 1/32
  pixel (11 bits, 112 to 1,936),

and carries the polarity and orientation of its map entry. Corners leave in
raster order, followed by an end-of-frame token, through the corner queue to
the lattice fitter (Frame buffers and the frame schedule).

Because ``|sp - sm| <= D``, a quotient of 16 comes exactly when the
right (or lower) neighbour equals ``s``, and the other bits are then 0. The
divider takes that bit from the equality, forms the four lower bits two a
cycle and takes a corner every second cycle, so with the fitter taking every corner a row with a corner in each of
its 28 map words passes 3 corners every 7 cycles, because the window stalls
and refetches behind the divider.

The corner signature is the same CRC as the map signature, over one 32-bit
word ``{5'b0, cx[10:0], cy[10:0], polarity, orientation[3:0]}`` a corner, bits
31 down to 0. It and the corner count are copied to CORNER_SIGNATURE and
CORNER_COUNT when the frame's peak finding ends.

Lattice fitter
--------------

Index assignment
~~~~~~~~~~~~~~~~

The fitter gives each corner lattice indices ``(i, j)``, so that corner
``(i, j)`` lies near ``o + i a + j b`` with ``a`` mostly along +x and ``b``
mostly along +y. It works from already indexed neighbours, in the order the
corners arrive.

The first corner of the frame is the anchor. It gets index ``(0, 0)``, its
polarity is the frame's anchor polarity, and its orientation ``k`` selects
the predicted lattice vectors

* ``ax = (P COS_k) >>> 17``, ``ay = (P SIN_k) >>> 17``,
* ``bx = -ay``, ``by = ax``, in 1/32 pixel,

with ``P`` the frame's PITCH (8.8 fixed point, pixels) and the tolerance
``T = (3 P) >>> 6`` (3/8 of the pitch, in 1/32 pixel). ``COS_k`` and
``SIN_k`` are ``cos theta_k`` and ``sin theta_k`` times 16,384, rounded to
the nearest integer:

.. list-table::
   :header-rows: 1

   * - ORIENTATIONS
     - COS_k for k = 0, 1, ...
     - SIN_k for k = 0, 1, ...
   * - 4
     - 13623 16069 16069 13623
     - -9102 -3196 3196 9102
   * - 5
     - 13255 15582 16384 15582 13255
     - -9630 -5063 0 5063 9630
   * - 6
     - 12998 15137 16244 16244 15137 12998
     - -9974 -6270 -2139 2139 6270 9974
   * - 7
     - 12810 14761 15973 16384 15973 14761 12810
     - -10215 -7109 -3646 0 3646 7109 10215
   * - 8
     - 12665 14449 15679 16305 16305 15679 14449 12665
     - -10394 -7723 -4756 -1606 1606 4756 7723 10394

Each corner is seen with a folded polarity: its polarity bit, inverted where
its orientation ``k`` lies more than half the orientations from the anchor's
(``2 |k - k_anchor| > ORIENTATIONS``). Near +-45 degrees the corners of one
frame split between the two edge orientations, whose templates see the
lattice turned by about 90 degrees and therefore with the opposite sign. The
anchor's folded polarity is its own. A corner ``c`` matches an indexed corner
``e`` when their folded polarities differ and the offset ``d = c - e`` lies within ``T`` of a predicted step in both
coordinates, ``|dx - sx| <= T`` and ``|dy - sy| <= T``. The steps are tried in
the order ``+a``, ``-a``, ``+b``, ``-b`` and give ``c`` the index of ``e``
plus ``(1, 0)``, ``(-1, 0)``, ``(0, 1)`` or ``(0, -1)``. Predictions use the
anchor's orientation for the whole frame, so that corners of neighbouring
orientations near +-45 degrees cannot swap the roles of ``a`` and ``b``.

The fitter keeps two stores:

* the indexed store, the 32 corners indexed last. The store is searched entry
  by entry from the newest, and the first entry that ``c`` matches by any step
  indexes it,
* the pending store, up to 32 corners not yet indexed, in arrival order.
  A 33rd pending corner pushes out the oldest, which is lost.

Each arriving corner after the anchor is matched against the indexed store.
The first match indexes it. A corner without a match joins the pending store.
Every corner that gets an index (the anchor too) is pushed into the indexed
store and then into a queue. For each corner taken from the queue, the
pending store is searched in arrival order against that corner alone, and
every pending corner that matches it is indexed, removed, pushed into the
indexed store and appended to the queue. The next arriving corner is taken
only when the queue is empty. Corners still pending at the end of the frame
are dropped. This order is the rule. The RTL compares half a store, 16
entries, with the corner in a cycle and finds exactly the matches of this
order. The newer half of the indexed store is compared first, and the older
half only when the newer holds no match. The older half of the pending store
is compared first, and the matching pending corners are pushed one a cycle,
oldest first, from the cycle in which the newer half is compared. The next
arriving corner is taken while the current one is searched, and is searched
once the queue is empty. An end token taken while work goes on marks the
frame indexed when that work is done.

Normal equations
~~~~~~~~~~~~~~~~

Every indexed corner with both indices in -32 to 31 is accumulated, up to 255
corners a frame (later ones are indexed and stored but not accumulated). With
``n`` the count, ``cx`` and ``cy`` in 1/32 pixel, the sums are ``Si``,
``Sj``, ``Sii``, ``Sij``, ``Sjj``, ``Sx``, ``Six``, ``Sjx``, ``Sy``, ``Siy``
and ``Sjy``, each over the accumulated corners (for example
``Six = sum of i cx``). There are two banks of sums: one frame is solved while
the next accumulates.

Solve
~~~~~

With the cofactors

* ``C00 = Sii Sjj - Sij^2``, ``C01 = Sij Sj - Si Sjj``,
  ``C02 = Si Sij - Sii Sj``,
* ``C11 = n Sjj - Sj^2``, ``C12 = Si Sj - n Sij``, ``C22 = n Sii - Si^2``,
* ``det = n C00 + Si C01 + Sj C02``,

and, for each coordinate ``q`` in x and y,

* ``ox = div(256 (C00 Sx + C01 Six + C02 Sjx), det)``,
* ``ax = div(256 (C01 Sx + C11 Six + C12 Sjx), det)``,
* ``bx = div(256 (C02 Sx + C12 Six + C22 Sjx), det)``,

and alike for ``oy``, ``ay`` and ``by`` from ``Sy``, ``Siy`` and ``Sjy``, the
origin and both lattice vectors are in units of 1/8192 pixel. The fit fails
when ``n < 9``, when ``det <= 0``, or when any of the six results has a
magnitude of ``2^21`` or more.

Normalisation. The anchor's orientation can lie a bin beyond +-45 degrees
from the lattice, and the fitted ``a`` then runs along the stage's Y axis.
Where ``ay > ax``, the vectors become ``(a, b) = (-b, a)``, and where
``ay < -ax`` they become ``(a, b) = (b, -a)``. Either turn makes ``a`` the
vector within 45 degrees of +x and flips the anchor polarity, because cell
``(0, 0)`` of the turned lattice is a neighbour of the old one. The origin
stays.

The frame centre, pixel edge ``(32, 32)``, is ``262144`` in these units. With
``ex = 262144 - ox``, ``ey = 262144 - oy`` and ``A = ax by - ay bx``, the fit
fails when ``A <= 0``. Otherwise the lattice coordinates of the centre are

* ``u = div(65536 (by ex - bx ey), A)`` and
  ``v = div(65536 (ax ey - ay ex), A)``, in cells with a 16-bit fraction.

The fit also fails when ``|u|`` or ``|v|`` is ``2^23`` or more. The centre
cell is ``ic = u >>> 16`` and ``jc = v >>> 16``.

The fit result carries: ok, ``ox``, ``oy``, ``ax``, ``ay``, ``bx``, ``by``,
``u``, ``v``, ``ic``, ``jc``, the anchor polarity and ``n``. When the fit fails
only ok and ``n`` are defined.

Stage pattern code
------------------

The stage carries a checkerboard of cells in stage coordinates ``(X, Y)``,
0 to 1,022 on each axis. Cell ``(X, Y)`` is light where ``X + Y`` is even and
dark where it is odd. A light cell carries the bit ``m[X]`` and a dark cell
``m[Y]``, where ``m`` is the maximal-length sequence with ``m[0] = 1``,
``m[1..9] = 0`` and ``m[n + 10] = m[n + 3] xor m[n]`` (x^10 + x^3 + 1,
period 1,023). Parity is taken on stage coordinates, so one printed pattern
serves every stage position. The print continues the checkerboard beyond
both ends of the 1,023 cells, with cell ``X`` carrying ``m[X mod 1023]``, so
that a frame within a few cells of an end still sees the code.

A bit of 1 is a dot at the cell centre in the contrasting colour: dark in a
light cell, bright in a dark cell. A bit of 0 leaves the centre in the cell's
colour. The dot is a disc 0.40 to 0.44 of the cell's width in diameter.

Operating conditions. The position word is specified for frames in which the
stage is imaged at 4.8 to 5.2 pixels a cell, with PITCH within 5% of the
imaged pitch, a blur of at most 0.5 pixel (the sigma of a Gaussian spot),
light and dark cells within 10 grey levels of 200 and 50, pixel noise within
+-10 grey levels drawn independently for each pixel and a yaw within +-44.5
degrees, and decoded with the default templates (Templates) and the reset
values of THRESHOLD and CONTROL.score_shift. Within them a word whose vote
margins are both 2 or more and whose fit indexed at least 64 corners is
right, except for the fits at ORIENTATIONS 4 described below. The reference
model gave no wrong word of that kind in 164,114 frames at each of
ORIENTATIONS 4 and 8 with the dot, imaged pitch, PITCH and blur each at one
of its ends, the levels within 10 (both at an end in 80,000 frames) and
noise of 0, +-5 or +-10, and every such word lay within 0.047 cell and 0.83
degree of the stage (run 41).

Outside them a word can be wrong with both vote margins at 2 or more. Every X
window of every row pair reads the same stage columns, so a systematic misread
gives the same wrong window in all twelve pairs. The sampler reads the one
pixel that holds the cell centre, and a dot 1.1 to 1.5 pixels across without
blur (1.15 to 1.75 at a blur of 0.5) covers it only in part, so it reads near
the threshold in every row of its column (run 32). Noise and light or dark
levels away from 200 and 50 move such pixels across the pixel threshold alike.
The levels act through their mean against the pixel threshold of 128. With
every other condition at its ends, a mean of 110 or less, or of 145 or more,
gave such words with full fits, and levels of 180 and 30 gave them without
noise (run 41). Noise fixed for each pixel column moves such a pixel the same
way in every row, and the conditions do not cover it. Column offsets within
+-10 gave a wrong word with both margins at 2 or more and 93 corners indexed
(run 41). Nearer +-45 degrees than 44.5 the word is not defined and can have X
and Y exchanged with both margins at 2 or more (0.24% of frames at
ORIENTATIONS 8 and 0.44% at ORIENTATIONS 4 at 44.5 to 45 degrees, all beyond
44.9 degrees, run 32).

A fit from few corners can be wrong even inside the conditions. Where the
imaged pitch lies below PITCH and the yaw falls between two template angles,
the indexer can chain only a small part of the corners, and a lattice fitted
to 9 to 30 of them moves the outer cells' sample points off their dots. Such
words came at noise of +-6 to +-20 with both margins at 2 or more (run 38),
so the indexed count is part of the rule.

At ORIENTATIONS 4 a fit can also index nearly every corner and still be
wrong. One frame inside the conditions (5.2 pixels a cell, PITCH 4.9% above
it, a yaw of -31.79 degrees, a dot 0.44 across, no blur and no noise) gives a
second lattice vector 6% short from 121 of its 123 corners. Its word is
wrong with both margins at 2 or more at 127 of the 441 level pairs within 10
of 200 and 50, and at 200 and 50 when each pixel is the mean of 8 x 8
samples (run 41). The same frame decodes right at ORIENTATIONS 8, with PITCH
1% above the imaged pitch, and at a yaw of -31.5 or -32.0 degrees. No plan
of runs 38 and 41 met such a word among its drawn frames, so its rate is not
known.

Each pair of vertically neighbouring cells holds one light and one dark cell,
so two neighbouring cell rows give ten consecutive bits of ``m[X]`` over ten
columns, a complete X window. Two neighbouring columns give a Y window alike.

Frame cell ``(i, j)`` is stage cell ``(X0 + i, Y0 + j)``. The anchor corner's
polarity tells the colour of cell ``(0, 0)``, the cell between the anchor and
``o + a + b``: with the template sign above, polarity 0 means that cell is
light. Frame cell ``(i, j)`` is therefore light where ``i + j +
polarity`` is even. This ties the cell colour, and with it the choice of the X
or Y bit, to the stage rather than to the frame.

Bit sampler
-----------

For the 13 x 13 cells ``i = ic - 6 + ri`` and ``j = jc - 6 + rj`` (``ri``,
``rj`` 0 to 12), the cell centre in units of 1/16384 pixel is
``Q = 2 o + (2i + 1) a + (2j + 1) b``. The centre pixel is
``x = Qx >>> 14``, ``y = Qy >>> 14``, and the sample is valid when both lie
in 0 to 63. The sample is bright when the pixel is at least the frame's pixel
threshold. The bit is ``bright xor light``, with ``light`` as in the stage
pattern code, so that a dot reads 1 in both colours. The bit of an invalid
sample is 0. When the fit failed, the sampler reads nothing, releases the buffer at
once, and the matrix is not defined. Bit ``ri + 13 rj`` of the
matrix and of its valid mask holds cell ``(ri, rj)``.

The sampler reads the frame's buffer through port 1 of the frame banks, one
pixel a read, in the cycles that the correlator's column reader leaves free.
Port 0 carries ingest's writes alone, so the stream never delays a read. The
column reader wins a cycle that both want, and because it reads only at even
columns, never in two cycles running, the sampler's read goes in the next
cycle. Each bank captures the sampler's reads in a register of its own, so
the word held for the correlator's odd column is kept. The order of reads is
free. When the matrix is complete the buffer is released.

From the cycle in which the sampler takes up a successful fit to the cycle in
which it releases the buffer, both counted, it takes at most 369 cycles: 26 to
take the fit and set up the first cell centre, at most two for each of the
169 reads, and 5 to return the last pixel and release. With port 1 free it
takes 200.

Log table
---------

After every core reset the builder starts with ``w = 1`` (the window
``m[0..9]``) and for ``p`` from 0 to 1,022 writes ``{21'b0, 1'b1, p[9:0]}`` at
entry ``w`` and steps ``w = (w >> 1) | (((w xor (w >> 3)) and 1) << 9)``. It
then writes 0 at entry 0, which never occurs in ``m``, so that every entry is
defined. Entry ``w`` lies in log bank ``w[9]`` at word ``w[8:0]``. The table
takes 1,024 cycles, and STATUS.table_ready is 1 from then until the next core
reset. The window decoder waits for it.

Window ``p`` of the sequence is ``w(p) = sum over t of m[p + t] 2^t`` for
``t`` 0 to 9, so that a table entry maps a window value to its place.

Window decoder
--------------

X windows. For each row pair ``rj`` (rows ``rj`` and ``rj + 1``, 0 to 11) and
start ``r0`` (0 to 3), bit ``t`` (0 to 9) is the bit of the light cell of
column ``ri = r0 + t`` in the pair, valid when that sample is valid. A window
with ten valid bits has the value ``w = sum of bit_t 2^t`` and is looked up;
an entry with bit 10 clear (``w = 0``) makes the window invalid. A valid
window at place ``p`` gives the candidate ``X0 = (p - i0) mod 1023``, with
``i0 = ic - 6 + r0``. The window order is ``4 rj + r0``.

Y windows. For each column pair ``ri`` (0 to 11) and start ``r0`` (0 to 3),
bit ``t`` is the bit of the dark cell of row ``rj = r0 + t`` in the pair, and
a valid window gives ``Y0 = (p - j0) mod 1023`` with ``j0 = jc - 6 + r0``. The
window order is ``4 ri + r0``.

Vote. For each axis the winner is the candidate with the greatest count, the
one seen first in window order on a tie. The runner-up count is the greatest
count of any other value, 0 if there is none. The vote margin is the winner's
count minus the runner-up count. An axis without a valid window gives 0 and a
margin of 0.

Position word
-------------

When the fit failed, the position word is all zeros. Otherwise

* ``x = (65536 X0 + u) mod (1023 x 65536)`` and
  ``y = (65536 Y0 + v) mod (1023 x 65536)``, stage cells with a 16-bit
  fraction,
* ``yaw`` is the CORDIC angle of ``(ax, ay)`` in units of pi/32768 radians
  (signed, 8,192 for 45 degrees),
* ``quality = {min(x margin, 15)[3:0], min(y margin, 15)[3:0],
  min(n, 255)[7:0]}``.

The CORDIC starts from ``(x, y, z) = (ax, ay, 0)`` and runs 16 iterations.
In iteration ``i`` (0 to 15), where ``y >= 0``:
``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A_i)``, and otherwise
``(x, y, z) = (x - (y >>> i), y + (x >>> i), z - A_i)``, with the angles
``A_i = floor(atan(2^-i) 32768 / pi + 0.5)``: 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The yaw is ``z`` after the last
iteration, as 16 bits.

The word is ``pos_data = {x, y, yaw, quality}``, presented with a one-cycle
``pos_valid`` and held until the next word. Each word adds one to
STATUS.frame_count, and a failed fit adds one to STATUS.error_count.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - SDC name
     - port
     - func
     - scan
   * - core
     - clk
     - clk
     - 9.615 ns (104 MHz)
     - 40 ns
   * - AXI4-Lite
     - axi_clk
     - axi_clk
     - 19.23 ns, clk divided by two outside the block, rising with every
       other clk edge
     - 40 ns

* The two clocks are synchronous, so paths between them are timed and need no
  synchronizer. The chip delivers both pins aligned within 100 ps at every
  corner, the block balances the two trees inside, and the constraints add
  the 100 ps to the setup and hold uncertainty of every path between them.
* Only the AXI4-Lite protocol logic is in the AXI domain. Every programmable
  register, templates included, is a core-domain flop written by a one-cycle
  strobe and read through the read mux.
* ``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each pin
  passes a two-flop synchronizer in its own domain for both edges, so a domain
  enters and leaves reset on its own clock edge. Under ``test_mode`` the pins
  replace the output of the whole reset sequence (synchronizer, stretch and
  entry delay) and drive the asynchronous clears and the register clock
  gates' enables directly. Their hold checks are waived in both modes: in
  functional mode the synchronizers leave no hold relation, and in scan test
  the tester changes the pins only while the tester clock is stopped and
  restarts it no sooner than 10 ns later. Their paths to every register and
  clock gate are bounded by 10 ns.

Core reset sequence. The synchronized core reset request is stretched to at
least four clk cycles (two axi_clk cycles), so that a request of one clk cycle
is seen by the AXI domain too. The AXI domain closes the port at its next
edge, and the core enters reset three clk cycles after the request, which is
after that edge. The core leaves reset when the stretched request ends, and
the AXI domain opens the port again at its first edge after that. A transfer
that the port accepted before it closed, and that the core had not answered,
gets SLVERR. A pulse that a rising clk edge samples low gives a full core
reset. One that no edge samples may be missed, and no pulse gives a partial
reset.

A core reset alone resets every core register to its reset value, drops every
frame in flight, frees both buffers, clears the counts and the position word
read-back, and rebuilds the log table. ``pix_ready`` and ``pos_valid`` are low
during it and ``pos_data`` reads 0. The AXI domain keeps running.

An AXI reset alone clears the AXI protocol state. Its ready and valid outputs
are low during it, a transfer in flight is lost without a response, and the
core keeps running. A register operation that had already reached the core
completes there, and its response is discarded.

Modes: ``func`` (test_mode 0, scan_en 0) and ``scan`` (test_mode 1, scan_en
free, both clock pins driven by the 25 MHz tester clock, so that shift and
slow capture are timed together). Full scan, 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), no chain mixes the two domains and none ends on a
synchronizer's first stage. Clock gates are ``sdlclkp`` cells behind
``clock_gate``. Those of the registers take ``scan_en`` as test enable: one for each tile's
window and tree registers, one for each tile's template registers,
one per back-end unit (peak finder, lattice fitter, bit sampler, window
decoder, position output), and the register write enables. The lattice
fitter also gates its indexed store, each pending slot and its solving bank,
because a gate there replaces about 2,100 cells of hold multiplexers. Revision
B adds the tie hold's history gate (see *Tie hold (ECO 1)*). The memory
clock gates below take ``test_mode`` or ``scan_en``.

Spare flops. Each spare group (see *Spare cells*) holds one
``sdfrtp_1`` whose clock pin hangs on the free clock of its chain's domain
before the tree is built, so that the tree gives it a leaf among the
registers around it and a revision that uses it changes no clock net. The
five groups beside the AXI slave have an axi_clk flop nearest, and the other
125 a clk flop, so five spare flops are on ``axi_clk`` and 125 on ``clk``. Its data input is tied low and its reset
high, so in functional mode it loads 0 on every edge; only its clock pin
draws power, which sign-off's power figure includes. Registers with a reset
in this block take it asynchronously (``sdfrtp``), so a revision that puts a
spare flop on a reset net adds the same recovery and removal checks as any
such register. It joins the scan chain
of the nearest rising-edge chain flop, ahead of that flop, and so is
shifted and captures 0 like any register. Every chain keeps its start and
end, so no chain ends on a synchronizer's first stage. With the spares the
chains of clk hold 931 to 938 flops and the axi_clk chain 105 (run 34). A revision that uses
a spare flop takes its data and reset pins by metal, and it stays on its
leaf and in its chain.

Memory clocks. The SRAM macros' Liberty charges the same internal power on
every rising edge of a port's clock, whether the port is selected or not, and
in silicon an unselected edge still runs the port's clock buffers. So each
port of each macro has its own clock gate in its bank wrapper, 28 in all:

.. list-table::
   :header-rows: 1

   * - port clock
     - gate enable (the port's chip select)
   * - frame bank port 0
     - an ingest write to that bank
   * - frame bank port 1
     - a column read (a sweep, at even columns) or a sampler read of that
       bank
   * - map bank port 0
     - a map write to that bank
   * - map bank port 1
     - a peak-finder read of that bank
   * - log bank port 0
     - a table write to that bank, after core reset only
   * - log bank port 1
     - a window lookup in that bank

* The enable is the signal that drives the port's ``csb`` low, from the
  cycle's own logic, so the gate passes exactly the edge at which the macro
  samples the access. The gate's latch closes at that edge. The tree
  balances the macro pin behind the gate with the registers, so the gate's
  own clock pin leads the launching registers only by the gate's delay
  ``d_gate`` (clock to gated clock, with its wire). The enable's budget is
  the period less ``d_gate``, the 0.3 ns setup uncertainty, the latch's setup
  and the OCV of the non-common clock path, and the flow and sign-off time it
  as the gate's clock-gating check.
* Read data return after the falling edge that follows the gated edge and
  are captured by the requester's capture register at the next edge, as
  before. Every bank keeps its capture registers on the free clock. After a
  lone access the port's gate is closed at that edge. After back-to-back
  accesses (map writes along a row, ingest writes along a line, the log
  table's writes, peak-finder reads, a column read followed by a sampler
  read) it is open, and the capture is the same.
  The macro's outputs are read only in the cycle after an access, so their
  value between accesses is never used.
* The test enable of these gates is ``test_mode`` or ``scan_en``, so every
  macro clock runs free in scan shift and capture. In functional mode both
  are 0.
* An access enabled in the cycle before a core reset takes effect is sampled
  at that edge, which is harmless, since the reset drops the frame and
  rebuilds the log table. From then until the reset ends no port is accessed,
  and the log table's writes start after it. Each gate's latch is defined
  from the first low phase after the reset takes effect.
* A closed gate holds the macro clock low. After its last access a port
  therefore rests with the clock low and its last ``csb`` sampled low, for a
  whole frame in the case of a frame bank's port 0, and until the next core
  reset in the case of a log bank's port 0. The kit gives the macros a
  functional model and typical Liberty only, which say nothing of this state,
  and it has not been simulated at transistor level (see the design review).
* An assertion beside each gate watches the gated clock that reaches the
  macro. At each of its rising edges the port's ``csb``, sampled at that edge,
  must be low, or the bank's test enable high, as it is in scan and test
  mode. A gate whose enable or test enable is stuck open therefore fails the
  testbench at the first edge that selects nothing. An unknown ``csb`` at a
  gated edge fails too, and the benches' resets make every enable known
  before the first gated edge.
* The gated clocks are leaves of the clk tree. Hold into the macro pins is
  checked at the fast corner on the gated clocks, with the macros' typical
  views, so its margin is an estimate.

Floorplan
---------

Die 3,016 x 2,320 um (7.0 mm2, 1.30:1, long edge north), core inset 10 um.

.. code-block:: text

    north:   pix_*                     s_axi_*                         pos_*
    +---------------------------------------------------------------------------+
    | ingest, bank write          AXI slave, registers        output, CORDIC    |
    | [F0] [F1] [F2] [F3]   MX: write port north, read port south  | [L0] MX     |
    | ===== correlator: column reader, tiles, compare (west) =======| decoder    |
    | [F4] [F5] [F6] [F7]   R0: read port north, write port south  | [L1] R0     |
    | ---- channel: map write control, peak finder, lattice fitter --- sampler - |
    | [M0]        [M1]        [M2]        [M3]   R0: read port north, write south|
    +---------------------------------------------------------------------------+
    west: clocks, resets, test                                      south: none

* Frame rows: four 480 um banks with 60 um gaps from x = 40 um. The
  correlator band between them is about 870 um tall. The channel above the
  map row is about 70 um and the strip north of F0..F3 about 100 um. The map
  row sits on a 40 um south channel, which carries the compare's write bus.
  The log banks stand in the east column with the window decoder between
  their read ports.
* Wide read ports face the logic that consumes them, and narrow write ports
  take the longer route.
* Halo 10 um around each macro. Channels between macros are at least 60 um,
  and no standard-cell row beside a macro is narrower than 14 um.
* The compare and the status register logic keep placement density at 60% or
  less, so that the ECO cells fit without moving more than 1% of the placed
  cells.

The band height is what the outline leaves once the other strips have what
their logic and the edge's pins need. Almost every cell is placed in the
band: the tiles, the compare and, at its east end between the log banks, the
back-end units. With a 620 um band, a 190 um map channel and a 225 um north
strip, the placer filled the band to its density target of 0.5 (42 to 52% cell
area in every 200 um square) while both strips stayed at 1 to 7%. The tiles'
trees then overflowed global routing on 1,260 gcell edges, all inside the
band. We moved the frame rows out by 250 um in total, which leaves 72 um
above the map row and 101 um north of F0..F3, and spread the logic over the
taller band with three sites of padding on the tile cells and a density
target of 0.42. The tiles then place at 27 to 34% and the back-end units at
41 to 43%, and the route stage ends with 51 edges over in place of 1,260 to
1,330. At 800 um the same density pushed logic south of the frame rows, and
1,602 nets could not cross them.

Utilization is standard cells and taps plus macros over the core, as
sign-off counts it, on the placed scan netlist before the clock tree. The
macros take 3.23 mm2 of the 6.90 mm2 core. The 53% start would leave 0.42 mm2
for cells, about 4.9 um2 a cell at 85,000 cells, where a scan flop alone is
26.3 um2. A realistic 0.70 mm2 gives about 57% at the 7.0 mm2 cap, and the map
row (2,952 um wide) already sets the die near that size. The cap binds, so the
outline stays 3,016 x 2,320 um, area is recovered in the RTL and synthesis,
and the measured start is recorded in the run records.

The floorplan's own figure counts the synthesized netlist instead, before
scan, repair and the tree. For release 1.2's base it is (599,980 um2 of
synthesized cells + 54,350 um2 of taps + 3,232,931 um2 of macros) /
6,884,903 um2 of core = 56.5%, against 60.05% on the placed scan netlist
(run 22). Release 1.1 gave 56.4% and 59.99%.

Spare cells
~~~~~~~~~~~

The base carries groups of spare cells, so that a change after the base
layers' masks are made needs new masks of the metal layers only. A stage
after global placement adds them, finds every object by query, and writes
the chain list anew.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - count
     - serves
   * - ``inv_2``
     - 3
     - inversions, an OR or AND from a NOR or NAND
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - two-input functions
   * - ``nand3_2``, ``nor3_2``, ``and4_2``
     - 1 each
     - wide terms, such as a count's all-ones decode
   * - ``or2_2``
     - 2
     - read-mux terms
   * - ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``
     - 1 each
     - AND-OR and OR-AND terms, a select, a parity or compare bit
   * - ``buf_2``, ``dlygate4sd3_1``
     - 1 each
     - a long wire from a small driver, a hold delay
   * - ``diode_2``
     - 2
     - a rewired net that breaks the antenna rule
   * - ``sdfrtp_1``
     - 1
     - a register, on a clock leaf and in a scan chain
   * - ``conb_1``
     - 1
     - the group's tie

Every input of a spare logic cell and a diode's pin is tied to the group's
low tie, so that no spare switches and metal alone can free a pin. Outputs
are left open. A spare flop's pins are D on the low tie, RESET_B on the high
tie, CLK on the free ``clk``, SCE on ``scan_en``, SCD on the chain element
before it and Q on the SCD of the flop after it (see *Spare flops*). A tie
drives the 41 tied inputs of its group, all within the group's two rows. The logic cells are marked don't-touch, so repair and
the ECO stages leave them alone, and the ECO stages check that every spare
is as it was. Spare flops are left free, because the tree builder stops on a
don't-touch register.

Count and regions. The changes that the block has taken set the mix. ECO
2's hand patch is nine logic cells and one register (two NOR3, two OR2, an
AND3B, an AND4, a NAND2 and two A21O), the other 14 of its 24 cells being
repair buffers. It maps onto two groups: the NOR3s, OR2s, AND4 and NAND2
directly, the AND3B as an inverter and the second group's AND4 with one
input on a high tie, each A21O as an A21OI and an inverter, and the register
onto a spare flop. Revision C's change maps onto eleven cells of three groups
beside the control registers (see *Revision C by metal*). ECO 1's 168 cells
are no metal change, and it adds cells, as before. Each group is 21 spares
and a tie, 179 um2.

One group stands in each 150 um square of the core that holds 100 or more
placed cells after global placement, at the centre of those cells, in two
rows that the legalizer then places. A change within a unit's logic then
has its own square's group and those of the squares around it, so two
groups lie within about 150 um and three within about 200 um of any
register. Squares with fewer cells hold only ports' and repair buffers. The
base gets 125 groups, 2,625 spare cells and 125 tie cells, 22,365 um2, which
is 2.1% of the base's cell area (run 42). The split by region below is run
29's, of 130 groups on the base before the mends:

.. list-table::
   :header-rows: 1

   * - region
     - groups
   * - correlator band, west: column reader, tiles, compare
     - 42
   * - band, middle: tiles, frame control, control registers
     - 36
   * - band, east end: peak finder, fitter, sampler, output
     - 24
   * - east column: log banks, window decoder
     - 17
   * - north strip: ingest, AXI slave, register read-back, output
     - 7
   * - map channel: map writes, peak-finder reads
     - 4

Reach. At the slow corner a small cell of the base (an ``xnor2_1`` or
``a21oi_1``) breaks the 0.75 ns slew limit beyond about 50 to 60 um of new
wire, where a register's output reaches about 100 um (run 30). The groups
stand 150 um apart, so the nearest is often farther than a small cell
reaches. A metal change therefore taps register outputs and buffered nets,
and where it must change a small gate's output it takes that gate's inputs
and replaces its output net from a spare instead of extending it. A spare
``buf_2`` beside a source carries a signal farther. The spare report (``make
spare-report``) gives the distance from every register to its nearest
groups.

The compare. ECO 1's compare cells land in x 750 to 900 um, y 1,200 to
1,300 um, and their paths end at the entry registers near x 960 um. No group
takes sites in x 720 to 1,010 um, y 1,160 to 1,330 um, and the compare's
groups stand north and south of that box. With spares kept only off the
cells' own box, the base's compare entry paths kept 1.19 ns of setup slack
in place of 1.40 ns, and ECO 1 ended at -0.180 ns of setup slack at the slow
corner (run 28). With the box that takes in the entry registers, they keep
1.32 ns and ECO 1 ends at +0.188 ns (run 29).

Power grid
----------

* met1 rails, met4 vertical straps over the standard cells, met5 horizontal
  straps over the whole die. The met5 straps cross every macro and drop via4
  onto its met4 ``vccd1`` and ``vssd1`` pins.
* The block pins are the met5 strap ends on the west and east edges. Sign-off
  feeds only there, which is how the chip top connects.
* Static drop within 3% per rail at the workload power, counting 5 mW per SRAM
  macro. The plan's estimate was about 140 mW at typical, 70 mW of it in the
  SRAMs. Release 1.1 measured 262 mW (run 21) and release 1.2 about 209 mW
  (run 22), 84 mW of it in the SRAMs, about 116 mA per rail.

Timing budgets
--------------

* Setup uncertainty 0.3 ns and hold 50 ps, plus 100 ps between the two
  clocks. 5% OCV on cells and nets, 10% on the SRAMs (typical Liberty only).
  Slow corner ss_100C_1v60, fast ff_n40C_1v95.
* At the slow corner a full adder or mux4 costs about 1.2 ns, so one core
  cycle holds about six adder levels with wire. The tile tree is split over
  three register stages for that reason, and every multiply and divide of the
  fitter, the solve and the CORDIC is sequential or pipelined.
* The frame-bank output arrives about 0.5 ns after the falling edge, so its
  capture flop has half a cycle and must sit at the macro's pins.
* Port budgets: pixel stream inputs and ``pix_ready`` 3.8 ns, position word
  4.3 ns, AXI4-Lite 9.6 ns both ways against axi_clk, scan ports 10 ns in scan
  mode, counted from the mean clock arrival at the port registers. Every port
  is registered at the block edge.

Revisions
---------

Three revisions ship. The base revision is the RTL frozen at commit 9150d2e
(tag ``rtl-freeze``). Release 1.0 of both revisions is built from commit
11137f7. Revision B adds two functional changes to it by ECO,
first the tie hold and then the vote-margin flag. Each change is a patch to
the frozen RTL, model and testbench, and a scripted change of the previous
revision's routed layout. INFO's revision code reads 0x01 in the base revision, 0x03 with
the tie hold alone and 0x07 with both changes. Bit 1 of the code marks the
tie hold and bit 2 the flag, so that each change only adds terms to the read
mux of the frozen netlist.

Release 1.2 changes the base revision's RTL for power, which reopens the
freeze: the memory clock gates (see *Memory clocks*) and the column reader's
reads at even columns. Neither changes a port, a register or the function,
and both ECO patches apply to the new base as they did to the old, with only
their line numbers moved. Both ECOs are run again on the new routed base,
within their limits counted against it.

Release 1.3 adds spare cells to the base (see *Spare cells*), runs both
ECOs again on it, and adds revision C, revision B with a saturating error
count, by a change of the metal layers alone (see *Revision C by metal*).
INFO's revision code reads 0x0F in revision C.

The base revision leaves room for both. CONTROL bit 8 and STATUS bit 24 read
0 there, the compare is one key comparison per orientation with a selected
entry register behind it, and both vote margins reach the position word.

Tie hold (ECO 1)
~~~~~~~~~~~~~~~~

A position's scores tie when two or more orientations share the greatest
``score_k``. The base revision takes the lowest of them. With the tie hold on,
the compare takes the history orientation ``h`` where ``h`` is one of them,
and the lowest index otherwise:

* ``k* = h`` where ``hold = 1`` and ``score_h`` equals the greatest score,
* ``k*`` as in the base revision otherwise.

The map entry is ``{score[10:0], polarity, orientation[3:0]}`` of that
``k*``, with the polarity of ``h`` where ``h`` is taken. The frame
orientation, the map signature and every later unit follow from the map as
in the base revision.

``hold`` and ``h`` are the frame's copies, taken at the sweep start with the
frame's other settings:

* ``hold`` is CONTROL.tie_hold (bit 8), so a write takes effect from the next
  sweep, never in the middle of one.
* ``h`` is STATUS.frame_orientation[2:0], which is the frame orientation of
  the previous sweep. A frame whose fit fails has still been swept, so the
  next frame holds its orientation. A discarded frame is never swept and
  changes nothing. After a core reset ``h`` is 0, and the first frame ties
  to orientation 0, the lowest index, exactly as the base revision does.

The history is a 3-bit register beside the frame's settings copy, on the
same clock gate, so that the enable and the history of one frame come from
one edge. The plan had it load at the sweep end. Both give the same ``h``
during a sweep, and the copy at the start keeps it beside the other copies.
Since the greatest score is known only at the end of the compare, the
history orientation's score is selected from the score registers and
compared for equality with the compare's result, and a tie then replaces the
entry's polarity and orientation. This adds an 11-bit equality and a 2-input
select to the compare's cycle, which the base revision keeps 1 ns of setup
slack for.

Vote-margin flag (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~

STATUS.margin_flag (bit 24) is a sticky flag for firmware. It is set in the
cycle in which ``pos_valid`` is 1 for a word whose fit succeeded and whose x
or y vote margin is less than 2. A word whose fit failed is all zeros and
sets nothing. An axis without a valid window has a margin of 0, so it sets
the flag. The margins are those of the position word's quality field, which
saturates at 15 and so decides ``< 2`` exactly.

A write of STATUS with ``s_axi_wstrb[3] = 1`` and ``s_axi_wdata[24] = 1``
clears the flag. The write's other bits are ignored. Where a set and a clear
fall in one ``clk`` cycle, the set wins and the flag stays 1, so that no
event is lost. A core reset clears the flag, and an AXI reset alone leaves it
as it is. The flag is a register on the free clk with its set and clear in
front of it, so that no gate's enable has to cover the set, the clear and the
reset.

Saturating error count (revision C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS.error_count stops at 255 instead of wrapping at 256, because a count
that wraps lets firmware that polls slowly read a burst of 256 errors as
none. A discarded frame and a failed fit can both come in one ``clk`` cycle,
so the count can rise by 2 at once, and any sum above 255 gives 255:

.. list-table::
   :header-rows: 1

   * - count before
     - rise
     - count after
   * - 252
     - 2
     - 254
   * - 253
     - 1
     - 254
   * - 253
     - 2
     - 255
   * - 254
     - 1 or 2
     - 255
   * - 255
     - 1 or 2
     - 255

A core reset clears the count to 0, and a STATUS read in the first cycle
after the reset reads 0. STATUS.frame_count still wraps at 256. INFO's
revision code reads 0x0F, bit 3 marking this change. Nothing else changes
at the ports or the registers.

The change is the third ECO on revision B's routed layout, and the first
made by metal alone (see *Revision C by metal*, which gives its gates).

Revision C by metal
~~~~~~~~~~~~~~~~~~~

Revision C is revision B with the saturating error count, made on revision
B's routed layout by metal alone. It may change the masks of met1 to met4
and of the cuts mcon, via, via2 and via3. The masks of li1 and every layer
below it, met5 and via4 stay as revision B's, so the base layers' masks and
the grid's top serve both revisions.

* The RTL and test change is a patch applied after ECO 1's and ECO 2's.
* The layout stage reads revision B's routed database and its extraction,
  takes spares by master nearest to the logic that they join, frees their
  inputs from the tie, connects them, removes the wires of the changed nets
  only, and routes those nets again on met1 to met4 with every cell, fill
  included, where it stood. A net that then breaks the antenna rule takes a
  free spare diode of a group near its load and is routed again. The stage
  stops on any added, removed or moved cell, on a router or antenna
  violation, on a pin over the slew or load limits, and on a setup or hold
  miss at either corner, since it has no cell to repair with. A hold miss
  is then mended in the patch with a spare delay cell or buffer. The tie
  nets of the taken spares are changed nets too, and are routed again, so
  that no tied input of the group is left open.
* The change (see *Saturating error count (revision C)*). The count has its
  own clock gate, ``u_error_count_gate``, whose enable in revision B is an
  OR3 of the discarded frame ``d``, the failed word ``f`` and the reset. The
  adder takes the rise as ``u = NAND2(d, f)``, the upper bit's inverse, and
  forms the low bit as ``(d | f) & u``. Revision C replaces ``u`` by
  ``NAND3(d, f, count[7:1] != 127)``, so that at 254 and 255 the upper bit is
  dropped and the low bit becomes ``d | f``: 254 + 2 gives 255. The gate's
  enable becomes ``reset | ((d | f) & count != 255)``, so that at 255 the
  count holds, while the gate stays open through a reset as every gate with
  reset registers behind it does. Two AND4s, an inverter and a NAND2 decode
  the count, a NAND3 gives the new ``u``, a NOR2, two inverters and an
  O21AI give the enable, and INFO bit 3 is an OR2 at the read register, fed
  by a spare buffer beside the select register: eleven spares of three
  groups. Equivalence of revision C's netlist with its RTL proves the
  result whatever the adder's form. The first plan
  ORed a carry into each of the eight sum bits at the count's inputs, which
  needs about 15 cells and extends the outputs of the adder's small cells by
  60 to 250 um, and 29 to 33 pins broke the slew limit (run 30).
* The router may move wires of nets next to the changed ones on met1 to
  met4, clock wires among them; the clock tree's cells, places and sinks
  stay. The layout has fill cells and no metal fill, so no fill shape
  changes.
* Sign-off's frozen check starts from revision B's final layout and keeps
  the base layers, ports, pins, pin order, outline and clock tree, with met5
  and via4 as its frozen layers, and the goals are no cell added or moved.
  li1 is left out of the frozen layers: each new mcon via carries an li1
  square inside the pin that it lands on, which that check counts as a new
  li1 shape although the li1 mask does not change. The mask change list
  shows that instead.
* The mask change list compares revision B's and revision C's GDS layer by
  layer on merged polygons, names every layer that differs, and fails if one
  differs outside met1 to met4 and their cuts. It fails on the base against
  revision B, whose new cells change the layers below met1.
* ECO 1 and ECO 2 add cells as before and take no spare: their stages skip
  spare flops when they join new flops to a chain, and check at the end
  that every spare is as it was.

Sizing and RTL freeze
---------------------

ORIENTATIONS was set at the first synthesis. Seven orientations gave 48,681
synthesized cells, 3,257 a tile, well under the 85,000 placed cells that the
plan estimated, so the block takes eight, the most that the first ECO's
3-bit history allows. The RTL is frozen at the commit tagged ``rtl-freeze``,
with these figures from the flow and the first whole sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (sign-off's count)
     - 54,321, of which 13,787 registers
   * - placed cells without taps, before the clock tree
     - 77,299
   * - placed cells after routing (sign-off's count)
     - 80,441
   * - standard-cell area after routing
     - 890,553 um2
   * - starting utilization, placed scan netlist before the tree
     - 59.7%
   * - die
     - 3,016 x 2,320 um, 7.0 mm2

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Departures from the architecture plan
-------------------------------------

* A unit ``frame_control`` owns the buffer states and the sweep start, which
  the plan spread over ingest and the correlator.
* The tile's tree takes two register stages of five carry-save levels each,
  the final adder a third, and the shift and saturation sit beside the
  compare, in place of the plan's three tree stages and one final adder
  stage. The latency from the column's cycle to the map write stays at 9
  cycles. Each tile has its own window clock
  gate, not one per group.
* The CORDIC takes two cycles an iteration, the shifts in the first and the
  adds in the second, and the fitter's multiplier registers its operands
  before the first digit, because placed timing showed both as single-cycle
  paths of more than 9.6 ns.
* Every clock gate with reset registers behind it is also enabled during
  reset, so that those registers see a clock edge while the reset is high in
  simulation from any start state.
* Cell parity is taken on stage coordinates, and the anchor corner's polarity
  gives the frame's parity, so that one fixed stage pattern decodes at every
  position. The plan's frame-relative parity cannot be printed on a stage.
* A dot means 1 in both colours, so the sampler inverts the thresholded value
  in light cells.
* A read of POSITION_X copies the rest of the word into a holding register,
  so that the three reads of one word never mix two frames.
* The core reset request is stretched and the AXI port closes before the core
  enters reset, so that no transfer is accepted while the core is in reset and
  a short reset is seen by both domains.
* Clearing enable discards a partly received frame, so that disabling always
  leads to idle.
* MAP_SIGNATURE, CORNER_SIGNATURE and CORNER_COUNT registers give the map
  entries and the corner list of each frame at the register port, for
  bring-up and for the testbench.
* The pixel threshold of the bit sampler is a register field (THRESHOLD
  bits 23:16).
* The fitter folds corner polarities across the +-45 degree edge of the
  orientation range, because the model showed that frames near 44.5 degrees
  otherwise fail to index.
* The correlator band is about 870 um tall, not 620 um. The channel above
  the map row and the strip north of the frame rows give up the difference,
  because at 620 um the band held the tiles at the placer's density target
  and global routing overflowed 1,260 gcell edges there, while those two
  strips were almost empty.
* The corner threshold resets to 80, because the plan's 256 lies above the
  weakest corner scores near +-44 degrees (about 160 at a score shift of 3).
* The two trees are balanced by delay cells at the axi_clk pin, with
  axi_clk made late on the placement estimates by what routing adds to the
  core-wide clk tree at the slow corner: 0.3 ns until release 1.1 (run 13),
  0.15 ns with the memory clock gates, whose tree gains about 0.22 ns in
  routing (run 26). The routed mean insertion delays then differ by 13 ps at
  the slow corner and 7 ps at the fast one (run 26).
* New flops of an ECO are placed among the registers of the clock leaf they
  join, so that the frozen leaf keeps its slew, and the data wires go to
  them.
* Both route stages end with rounds of incremental rerouting at the gcell
  edges that global routing leaves over the adjusted capacity, each round on
  the nets through those edges and, where a round gains nothing, the nets of
  the cells around them. The router ends its own rounds as soon as every
  such edge keeps free tracks, which left 50 to 130 edges over under every
  placement and setting tried (runs 09 to 17); the rounds take both counts to
  zero without moving a cell or changing the layer adjustments (run 18).
* Each port of each SRAM macro has its own clock gate, and the column reader
  reads the frame banks at even columns, not in every cycle. The plan ran
  every macro clock free, and the macros' Liberty charges every edge, so the
  14 macros drew 67 mW whatever their accesses (run 21); with both changes
  the workload power fell from 262.0 to 208.6 mW (run 22).
* The ECO stages do not run those rounds. In ECO 1 they left 50 to 68
  edges over after 40 rounds, routed about 3,800 nets of the frozen base
  again and cost the compare 0.17 ns of setup slack (run 19). The ECO
  stages count their overflow, and revision B misses the zero target (see
  the pending list).

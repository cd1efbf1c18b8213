Absolute position decoder: interface
====================================

The block has three functional ports on its north edge, the pixel stream, the
AXI4-Lite register port and the position word, and its clock, reset and test
pins on the west edge. This document gives what is seen at each of them,
fully enough to verify the block from its pins. The algorithms behind the
results are in *Absolute position decoder: specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 104 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising with every other
       ``clk`` edge, within 100 ps of it
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset request, active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - AXI-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan
     - scan chain ends
   * - ``pix_data``
     - in
     - 32
     - clk
     - four pixels, pixel ``k`` in bits ``8k+7:8k``
   * - ``pix_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``pix_frame_start``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``pix_line_end``
     - in
     - 1
     - clk
     - 16th beat of a line
   * - ``pix_ready``
     - out
     - 1
     - clk
     - the block accepts the beat
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - 12-bit address, 32-bit data, 4-bit strobe, 2-bit responses
     - axi_clk
     - AXI4-Lite slave (no PROT signals)
   * - ``pos_data``
     - out
     - 96
     - clk
     - ``{x[31:0], y[31:0], yaw[15:0], quality[15:0]}``
   * - ``pos_valid``
     - out
     - 1
     - clk
     - one-cycle strobe of a new position word

Every output is driven by a register, and every input is captured by a
register near its pin. ``pix_valid``, ``pix_frame_start`` and
``pix_line_end`` also reach ``pix_ready``'s register through the ingest
logic, so that ``pix_ready`` falls right after a beat that completes a frame.
That path is timed with the pixel inputs' 3.8 ns input delay.

Pixel stream
------------

A beat is transferred in a ``clk`` cycle in which ``pix_valid`` and
``pix_ready`` are both 1. ``pix_data``, ``pix_frame_start`` and
``pix_line_end`` belong to the beat. The stream may pause at any beat. A frame
is 1,024 beats, 16 a line, the first with ``pix_frame_start`` and every 16th
with ``pix_line_end``. The ingest rules for broken frames, and the meaning of
``pix_ready``, are given in the specification's section *Pixel stream and
frame banks*. In short, a frame that breaks the markers is discarded and
counted, beats outside a frame are dropped, and ``pix_ready`` falls only
between frames, when both buffers are taken.

Position word
-------------

``pos_valid`` is 1 for one ``clk`` cycle when a frame has been decoded, and
``pos_data`` holds that frame's word from the same cycle until the next word.
There is no back-pressure. Words leave in frame order, one for every frame
that was received whole while enable was 1.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - x
     - 95:64
     - stage X in cells, 16-bit fraction, 0 to 1023 x 65536 - 1
   * - y
     - 63:32
     - stage Y in cells, 16-bit fraction
   * - yaw
     - 31:16
     - signed, units of pi/32768 rad (8,192 is 45 degrees)
   * - quality
     - 15:0
     - ``{x vote margin (4, saturated), y vote margin (4, saturated),
       indexed corners (8, saturated)}``; 0 when the fit failed, and then the
       whole word is 0. Within the specification's operating conditions
       (Stage pattern code), which bound among others the pixel noise,
       drawn independently for each pixel, to +-10 grey levels and the
       light and dark levels to within 10 of 200 and 50, a word with both
       margins at 2 or more and at least 64 indexed corners is right, except
       for the rare fits at ORIENTATIONS 4 that the specification describes;
       outside them (noise fixed for a pixel column among them), or with
       fewer corners, a word can be wrong with any margin

AXI4-Lite port
--------------

The port serves one transfer at a time. ``s_axi_awready`` and
``s_axi_wready`` are 1 while the port is open and no write is held, and the
address and data of a write can be accepted in either order or together. A
write is performed once both are held, and its response is given on the B
channel. ``s_axi_arready`` is 1 while the port is open and no read is held. A
held read and a complete held write are performed one at a time, the write
first, so that a read and a write of one register presented in the same cycle
return the newly written value. The next address on a channel is accepted
after the response of the previous transfer on that channel has been taken.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
``s_axi_wstrb`` selects the bytes written. Responses are OKAY (00) or SLVERR
(10). A read answered with SLVERR returns 0.

SLVERR answers:

* any access to an address that is not in the map below,
* a write of a TEMPLATE register while STATUS.busy is 1 (the register is not
  written),
* a transfer accepted before a core reset and not answered by the core before
  it. A write whose address or data was accepted before a core reset gets
  SLVERR and is not performed.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - CONTROL
     - read/write
     - [0] enable, [7:4] score_shift, [8] tie_hold (revisions B and C; reads 0 in
       the base revision)
     - 0x0000_0030
   * - 0x004
     - STATUS
     - read (revisions B and C: [24] write 1 to clear)
     - [0] table_ready, [1] busy, [7:4] frame_orientation, [15:8]
       frame_count, [23:16] error_count (stops at 255 in revision C), [24]
       margin_flag (revisions B and C, write 1 to clear; reads 0 in the base
       revision)
     - 0 (table_ready rises after the table is built)
   * - 0x008
     - THRESHOLD
     - read/write
     - [10:0] corner threshold, [23:16] pixel threshold
     - 0x0080_0050
   * - 0x00C
     - PITCH
     - read/write
     - [15:0] nominal cell pitch in pixels, 8.8 fixed point; the imaged
       pitch must lie in 4.8 to 5.2 pixels a cell and PITCH within 5% of it
       (the specification's operating conditions)
     - 0x0000_0500
   * - 0x010
     - POSITION_X
     - read
     - x of the last position word; the read copies y, yaw and quality of
       that word into the holding register
     - 0
   * - 0x014
     - POSITION_Y
     - read
     - y from the holding register
     - 0
   * - 0x018
     - POSITION_YAW_QUALITY
     - read
     - [31:16] yaw, [15:0] quality, from the holding register
     - 0
   * - 0x01C
     - MAP_SIGNATURE
     - read
     - CRC of the last swept frame's map entries
     - 0
   * - 0x020
     - CORNER_SIGNATURE
     - read
     - CRC of the last frame's corner list
     - 0
   * - 0x024
     - CORNER_COUNT
     - read
     - [15:0] corners of the last frame's peak finding, [23:16] corners
       accumulated by the last fit (``n``, at most 255)
     - 0
   * - 0x028
     - INFO
     - read
     - [3:0] ORIENTATIONS, [15:8] revision code (0x01 for the base revision,
       0x03 with the tie hold alone, 0x07 for revision B, 0x0F for revision
       C)
     - constant
   * - 0x100 + 16k + 4w
     - TEMPLATE[k][w]
     - read/write
     - 16 ternary terms of template ``k`` (``k`` below ORIENTATIONS), word
       ``w`` (0 to 3)
     - 0

Writes to read-only registers and to unused bits are ignored and answered
OKAY. In revisions B and C, STATUS is read-only but for margin_flag, which a write
of 1 clears. Unused bits read 0. frame_count wraps at 256. error_count wraps
at 256 in the base revision and revision B, and stops at 255 in revision C.

Register rules:

* THRESHOLD, PITCH, CONTROL.score_shift and CONTROL.tie_hold are copied at
  the start of each frame's sweep. A write takes effect from the next sweep, never in the middle
  of one.
* Clearing CONTROL.enable discards a partly received frame, lets every frame
  that was received whole finish, and then leaves the block idle with
  STATUS.busy 0. While enable is 0 the stream is accepted and dropped.
* STATUS.busy is 1 while any frame is being received or is in flight. A
  TEMPLATE write is refused with SLVERR while it is 1. Firmware clears enable,
  waits for busy to fall, writes the templates and sets enable again.
* A read of POSITION_X and the reads of POSITION_Y and POSITION_YAW_QUALITY
  that follow it return one frame's word, however many words arrive between
  them. Read POSITION_X first.
* MAP_SIGNATURE is loaded at the end of each sweep, and CORNER_SIGNATURE and
  CORNER_COUNT[15:0] at the end of each frame's peak finding, so they belong to
  the frame whose position word comes next. Read them before the following
  sweep ends, which is at least 2,379 cycles after that word (the
  specification's frame schedule). CORNER_COUNT[23:16] is loaded when the
  frame's solve ends, before its word.

* CONTROL.tie_hold 1 makes a frame's tied scores take the previous swept
  frame's orientation where it is among them (the specification's section
  *Revisions*). It is written when ``s_axi_wstrb[1]`` is 1, and resets to 0.
* STATUS.margin_flag is set by every position word whose fit succeeded and
  whose x or y vote margin is less than 2, and stays set until a write of
  STATUS with ``s_axi_wstrb[3]`` and ``s_axi_wdata[24]`` both 1 clears it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write of one register in the same cycle
     - the write is performed first, and the read returns the new value
   * - a TEMPLATE write while busy
     - SLVERR, the template is unchanged
   * - a POSITION_X read while a new word arrives
     - the read returns either the old or the new word's x, and the holding
       register holds the rest of that same word
   * - the correlator's column read and a bit sampler read on the frame
       banks' port 1 in one cycle
     - the column read goes first and the sampler's read follows in the next
       cycle, which is always free; the order of the sampler's reads is free
   * - an ingest write on a frame bank's port 0 and a column or sampler read
       on its port 1 in one cycle
     - both are performed; they are always to different words, because
       ingest writes only a free or filling buffer and the readers read only
       a full, swept or held one
   * - the map write and a peak finder read of one map word
     - cannot happen: the peak finder reads only rows that have been written,
       and the next sweep waits for the peak finder to end; an assertion
       checks it
   * - a write of THRESHOLD, PITCH, score_shift or tie_hold during a sweep
     - the register changes at once, the frame in flight keeps its copy
   * - a position word that sets margin_flag and a STATUS write that clears
       it in one ``clk`` cycle
     - the flag is 1 afterwards
   * - a clear of margin_flag while it is 0
     - nothing changes
   * - a discarded frame and a failed word in one ``clk`` cycle
     - error_count rises by 2 in that cycle; in revision C a sum above 255
       gives 255, so 253 + 2, 254 + 1 and 254 + 2 give 255, and 255 stays
   * - a core reset while error_count is 255 (revision C)
     - the count reads 0 after the reset, and counts again from there
   * - an AXI reset while a transfer is in flight
     - the transfer is lost without a response; a register write that had
       reached the core may have taken effect
   * - a core reset while a transfer is in flight
     - SLVERR for the transfer; every core register is reset afterwards
   * - the first access after an AXI reset ends
     - the port opens at the first axi_clk edge after the synchronized reset
       falls, and the access is served normally
   * - the first access after a core reset ends
     - the port opens at the first axi_clk edge after the core leaves reset;
       registers hold their reset values and table_ready is 0 for 1,024 cycles
   * - the first beat after a core reset ends
     - ``pix_ready`` rises one cycle after the core leaves reset; CONTROL.enable
       is then 0, so beats are taken and dropped until firmware sets it, and
       the first beat with ``pix_frame_start`` after that starts a frame

Resets
------

* A ``rst_n`` pulse that a rising ``clk`` edge samples low gives a full core
  reset. One that no edge samples may be missed, and no pulse gives a partial
  reset. The AXI port closes at the next axi_clk edge, before the core enters reset, and
  opens again after it. During a core reset ``pix_ready`` and ``pos_valid``
  are 0, ``pos_data`` is 0, and the AXI port accepts nothing. The AXI domain
  keeps answering transfers it had accepted.
* ``axi_rst_n`` low resets the AXI protocol logic only. Its ready and valid
  outputs are 0 during it, and the core keeps running. Every register,
  margin_flag and tie_hold among them, keeps its value.
* A core reset clears margin_flag and tie_hold with every other core register,
  and the first frame after it ties to orientation 0 as in the base revision.
* Both resets are synchronized inside, so they may be asserted and released at
  any time. Under ``test_mode`` both pins act directly (see Scan).
* At power-up the outputs are undefined until the reset has passed its
  synchronizer and stretch stages, which takes six ``clk`` edges after
  ``rst_n`` is low (three ``axi_clk`` edges for the AXI ready outputs). The
  chip top holds both reset pins low for at least eight edges of each clock
  after the clocks start, and ignores the block's outputs until then.

Scan
----

In scan test ``test_mode`` is 1 and both clock pins are driven by the tester
clock of up to 25 MHz. ``scan_en`` 1 shifts the 16 chains, each from
``scan_in[c]`` to ``scan_out[c]``. No chain mixes the two clock domains.
``scan_out`` has no meaning outside scan test. In scan test, ``rst_n`` and
``axi_rst_n`` change only while the tester clock is stopped, and the clock
restarts no sooner than 10 ns after such a change, because under
``test_mode`` they drive the asynchronous clears and the register clock gates'
enables directly and have no hold check.

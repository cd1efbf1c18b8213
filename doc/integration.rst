Absolute position decoder: integration notes
============================================

The decoder is delivered as a hard block, ``position_decoder``, for the
sensor head chip top. Each revision ships with its GDS, LEF abstract, a
Liberty timing model for each corner, the netlist, the extracted parasitics
and the SDC. The ports and registers are specified in *Absolute position
decoder: interface*.

Outline and pins
----------------

* Die 3,016 x 2,320 um, origin at the lower left, long edge north. Signals
  use met1 to met4 inside the block. The block's own grid uses met4 and met5.
* Every functional pin is on the north edge, west to east: the pixel stream
  (``pix_data[0]`` first), the AXI4-Lite port (``s_axi_awaddr[0]`` first,
  then W, B, AR and R channels), and the position word (``pos_data[0]``
  first, ``pos_valid`` last). This is the order of the readout and the
  serializer, so that their wires do not cross.
* Clock, reset and test pins are on the west edge. The south and east edges
  carry no signal pins.

Supplies
--------

* ``VPWR`` and ``VGND`` are the ends of the block's met5 straps on the west
  and east edges. The top joins them there on met5. The block's static drop
  budget is its share of the 3% per rail limit, measured from those pins
  only; the top's own drop adds to it.
* Sign-off puts the block at 214.3 mW at tt_025C_1v80 in the sustained
  workload run (release 1.4's base, run 43; revision B 215.0 mW;
  release 1.3 drew 216.0 and 216.6 mW, release 1.2 207.5 and 208.0 mW,
  release 1.1 262.0 and 262.5 mW). The SRAMs take 83.9 mW of it (the power
  check's macro figure, with 5 mW a macro added by the limits), an
  estimate, because their Liberty is typical only.
  Each SRAM port's clock is gated by its chip select, so the SRAMs' own
  share follows their accesses.

Clocks
------

* ``clk`` is the 104 MHz core clock. ``axi_clk`` is ``clk`` divided by two
  outside the block, rising with every other ``clk`` edge.
* The two pins must arrive within 100 ps of each other at every corner and in
  both modes. The block's sign-off adds this skew to the setup and hold
  uncertainty of every path between the two clocks, and the top must check
  it, because those paths are inside the block and the Liberty model does not
  show them.
* In scan test both pins are driven by the tester clock of up to 25 MHz.

Resets
------

* ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized
  inside. A ``rst_n`` pulse that a rising ``clk`` edge samples low gives a full
  core reset. One that no edge samples may be missed, and no pulse gives a
  partial reset.
* Under ``test_mode`` both act directly, on the asynchronous clears and the
  register clock gates' enables, and have no hold check. In scan test,
  ``rst_n`` and ``axi_rst_n`` change only while the tester clock is stopped,
  and the clock restarts no sooner than 10 ns after such a change, the bound
  of their paths to every register and gate.

Keep-outs
---------

* No top-level routing over the macros on met4, where their pins and supply
  straps lie. The block's abstract gives the obstructions.

Frame rate
----------

The block decodes a frame in about 3,700 cycles of ``clk`` with the default
templates and the reset thresholds: 3,710 on the workload bench's stage
frames (run 37) and 3,698 to 3,722 on frames of uniform random pixels
(run 42), against the requirement's 5,000. Programmed templates and
thresholds that give hundreds of corners a frame lengthen it, to at most
4,799 cycles by the specification's bound for any frame (Frame buffers and
the frame schedule); the densest frames measured take 4,206 (run 42). When
decode falls behind, ``pix_ready`` stays low before the next frame's first
beat until a buffer is free, never inside a frame.

Revisions
---------

Three revisions ship: the base revision; revision B, which adds the tie hold
and the vote-margin flag by two ECOs on the base's routed layout; and
revision C, revision B with a saturating error count made by metal alone on
revision B's layout. The outline, the pins, their order and layers, the
supply pins, the SRAMs, the clock tree and the power grid are the same in
all three, which sign-off's frozen table of each ECO checks. What a chip top
sees differ only in the registers:

.. list-table::
   :header-rows: 1

   * - register
     - base revision
     - revision B
     - revision C
   * - CONTROL bit 8
     - reads 0, writes ignored
     - tie_hold, read/write, reset 0
     - as revision B
   * - STATUS bit 24
     - reads 0, writes ignored
     - margin_flag, set by the hardware, write 1 to clear
     - as revision B
   * - STATUS bits 23:16
     - error_count, wraps at 256
     - as the base revision
     - error_count, stops at 255
   * - INFO bits 15:8
     - 0x01
     - 0x07
     - 0x0F

Firmware tells the revisions apart by INFO. With tie_hold at its reset value
of 0, revisions B and C decode every frame exactly as the base revision does.

Revision C changes the masks of met1 to met4 and of the cuts mcon, via, via2
and via3 only; every layer below met1, met5 and via4 are revision B's. The
mask change list (``make mask-changes``) compares the two GDS files layer by
layer on merged polygons; on release 1.4's layouts (run 43) it found these
layers changed, all inside x 1,478 to 1,841 um, y 975 to 1,767 um:

.. code-block:: text

    mcon 67/44   2.0 um2      via2 69/44    6.6 um2
    met1 68/20   182.8 um2    met3 70/20  424.7 um2
    via  68/44   6.7 um2      via3 70/44    2.3 um2
    met2 69/20   263.8 um2    met4 71/20  346.5 um2

Spare cells
-----------

The base holds 125 groups of spare cells (run 42) in the logic's regions, one in each
150 um square that holds 100 or more placed cells, so that a later change
can be made in the metal layers alone (the specification's section *Spare
cells*). Each group has a tie cell, and every spare input is tied to it.
They are in the netlist under names ``spare_cCC_rRR_*``:

.. list-table::
   :header-rows: 1

   * - type
     - per group
     - count
   * - ``sdfrtp_1``, on a clock leaf and in a scan chain
     - 1
     - 125
   * - ``inv_2``
     - 3
     - 375
   * - ``nand2_2``, ``nor2_2``, ``or2_2``
     - 2 each
     - 250 each
   * - ``nand3_2``, ``nor3_2``, ``and4_2``, ``a21oi_2``, ``o21ai_2``,
       ``mux2_2``, ``xor2_2``, ``buf_2``, ``dlygate4sd3_1``
     - 1 each
     - 125 each
   * - ``diode_2``
     - 2
     - 250
   * - ``conb_1`` (the tie)
     - 1
     - 125

The split of the groups by region below is run 29's, of 130 groups; later
layouts' were not counted.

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

Revision C took 13 of them, in the groups ``spare_c10_r08`` and
``spare_c11_r08`` beside the control
registers (run 43). The spares add 22,365 um2 of cells and their flops'
clock load to the base.

Hand-off views
--------------

We build the views for the chip top with ``make views``. It reads the
routed layout of the flow (``final.odb``, ``final.v`` and ``final.gds`` in
``build/flow``) and never reruns a flow stage. Each view stage hashes its
inputs and is redone only when their content changes. The base revision's
views stay in ``build/views/base``, revision B's, which ``make views-eco2``
builds from the second ECO's layout in ``build/eco2``, in
``build/views/eco2``, and revision C's, which ``make views-eco3`` builds from
the third ECO's layout in ``build/eco3``, in ``build/views/eco3``. They are
not committed, so the sign-off's ``[[rebuilt]]``
table does not apply to them. ``make views-check`` reads them back with
OpenROAD, a reader other than the tool that wrote them, and prints the
figures below.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/base``, ``build/views/eco2`` and
       ``build/views/eco3``
     - corner and extraction rules
   * - GDS
     - ``position_decoder.gds``
     -
   * - LEF abstract
     - ``position_decoder.lef``
     -
   * - Liberty timing model
     - ``position_decoder_slow.lib``, ``position_decoder_typical.lib``,
       ``position_decoder_fast.lib``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - parasitics (SPEF)
     - ``position_decoder_slow.spef``, ``position_decoder_typical.spef``,
       ``position_decoder_fast.spef``
     - the kit's maximum, nominal and minimum ``*.calibre`` rules
   * - netlist
     - ``position_decoder.v``
     -
   * - SDC, functional mode
     - ``position_decoder_func.sdc``
     -
   * - SDC, scan mode
     - ``position_decoder_scan.sdc``
     -

Abstract and GDS
~~~~~~~~~~~~~~~~

* The abstract has the 277 signal pins, 239 on the north edge on met2 and
  38 on the west edge on met3, each with the antenna areas of the wires
  behind it. ``VPWR`` and ``VGND`` have 169 pins each on met5, 2 um long at
  the west and east ends of the straps.
* Every layer in use (li1 and met1 to met5) is obstructed over the whole
  outline, which covers the macros and all the block's wiring. The top
  routes over the block on no layer and reaches the pins from outside the
  edge.
* In the GDS every pin shape is on the pin datatype (16) and also on the
  drawing datatype (20), because the top's wires can otherwise stop short
  of it. The GDS merge draws them, and the views stage fails if any of the
  615 pin shapes is not drawn.

Netlist
~~~~~~~

``position_decoder.v`` is the flow's final netlist. It has no supply pins
and contains no fill, decap or tap cells, so LVS at the top must take the
supplies from the layout. It does contain the antenna diodes (60 in the base
and 66 in revision C on release 1.4's layouts, with 250 spare diodes beside
them) and the tie cells (122, with 125 spare ties).

Timing models
~~~~~~~~~~~~~

* Each corner's model is written in a session of its own, with only that
  corner's Liberty and SPEF loaded. With several corners in one session the
  fast model takes the slow corner's delays, which hides hold misses at the
  top. The SRAMs have their typical view at every corner (with 10% derates),
  so figures on SRAM paths are estimates.
* The models come from the functional SDC with ``scan_en`` left free, so
  the scan ports have arcs at the functional clock. ``test_mode`` is held at
  0 and has none, and the reset pins have setup arcs but no hold.
* The arcs contain the block's clock tree and its own OCV derates. A top
  that derates the block's instance again counts them twice.
* The SDC copies that the models are written from leave out
  ``set_driving_cell``. The model writer counts the clock pin's driving cell
  into every arc, which at the top makes hold on the block's inputs look
  better than flat timing does.
* The top must balance its clock tree to the insertion delays below, which
  are the latest sinks' arrivals. The ``clk`` figure is 6 to 148 ps above
  the ``axi_clk`` figure, because the SRAM clocks behind their gates arrive
  last. The mean arrivals at the registers of the two trees differ by
  -6 ps at the slow corner and -8 ps at the fast one (``make
  clock-report``, run 42), within the specification's 0.1 ns, and the
  block expects both pins aligned. Against
  the clock edge at the pin, the inputs need up to 4.20 ns of hold at the
  slow corner.
* Paths into and out of the SRAMs are timed on their typical view at every
  corner, so the arcs that pass an SRAM are estimates. No port reaches an
  SRAM without a register between them.

.. list-table:: Model arcs against the clock edge at the pin, with ideal
   input slew and no load (``make views-check`` and ``make views-eco2`` on
   release 1.4's layouts, run 43). Insertion and clock to output are given
   as base revision / revision B, setup and hold for the base revision as
   pixel / AXI4-Lite.
   :header-rows: 1

   * - corner
     - insertion ``clk``
     - insertion ``axi_clk``
     - latest ``pos_*`` clock to output
     - setup, pixel / AXI4-Lite
     - hold, pixel / AXI4-Lite
   * - slow
     - 5.185 / 5.184 ns
     - 5.037 / 5.040 ns
     - 7.946 / 7.937 ns
     - +0.245 / -1.455 ns
     - 3.924 / 4.200 ns
   * - typical
     - 2.725 / 2.725 ns
     - 2.691 / 2.693 ns
     - 4.159 / 4.159 ns
     - -0.082 / -0.845 ns
     - 2.054 / 2.289 ns
   * - fast
     - 1.774 / 1.776 ns
     - 1.768 / 1.769 ns
     - 2.681 / 2.681 ns
     - -0.156 / -0.617 ns
     - 1.345 / 1.533 ns

The pixel ports' setup is 243 ps later in revision B at the slow corner
(+0.002 ns) and 127 ps later at the typical one; the cause was not
traced. The scan ports' setup differs by up
to 47 ps and every other setup and hold by 9 ps at most. The latest
``pos_*`` clock to output is 9 ps earlier in revision B at the slow corner.

Constraints
~~~~~~~~~~~

* ``position_decoder_func.sdc`` is the functional mode (``clk`` at
  104 MHz, ``axi_clk`` at half of it, ``scan_en`` and ``test_mode`` at 0).
  ``position_decoder_scan.sdc`` is the scan mode (both clocks from the
  25 MHz tester clock, ``test_mode`` at 1). Each is the mode's constraints
  with the block's common part inlined and the driving cells removed,
  generated by ``flow/views_sdc.tcl``.
* The port budgets count from the mean clock arrival at the block's port
  registers, not from the clock pin. Both files source the sign-off's
  ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` finds that arrival in
  a flat run once ``clock_tree_built`` is set to 1.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` fails unless all of these hold:

* The abstract reads in OpenROAD after the kit's technology LEF, has the
  3,016 x 2,320 um outline, its signal pins on the north and west edges,
  its supply pins on met5 at the west and east edges and obstructions over
  the outline on met1 to met4.
* Each Liberty model reads in OpenROAD, and its 277 pins match the
  abstract's by name and direction.
* Timed in a wrapper, every port group has clock to output, setup and hold
  arcs, the fast model is faster than the slow one on each, and typical
  lies between them on clock to output.
* Each SPEF reads back onto ``position_decoder.v`` (101,426 instances and
  104,978 nets in the base revision, 101,696 and 105,242 in revision B,
  101,696 and 105,255 in revision C, on release 1.4's layouts) and annotates
  every driver that has a load. The drivers without parasitics, 2,907 in
  the base and revision B and 2,896 in revision C, whose change wires
  13 spares, drive no load (the spare cells' outputs, unused SRAM and adder
  outputs and the free outputs of tie cells).

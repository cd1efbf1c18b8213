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
* The block draws about 140 mW at typical, 70 mW of it in the 14 SRAM
  macros (the SRAM figure is an estimate from 5 mW a macro).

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
  inside. ``rst_n`` must be low for at least two ``clk`` cycles to be sure to
  take effect. Under ``test_mode`` both act directly.

Keep-outs
---------

* No top-level routing over the macros on met4, where their pins and supply
  straps lie. The block's abstract gives the obstructions.

Run 21: where release 1.1's power and cells go
==============================================

We rebuilt release 1.1's base revision from a clean clone of commit ecf1924
(``make gds`` at the Makefile's thread counts) and ran sign-off's power check
alone on it (``signoff run signoff/position_decoder.toml --only power``, 614
s). It gave run 18's figure again:

.. code-block:: text

    PASS  power        4 of 4 items passed, 614 s
    figures: power_mw=262.04

The project's scripts then split sign-off's ``power/instances.tsv`` by unit
and by kind, trace every register clock pin through the tree, count each
clock gate's open cycles and each SRAM port's accesses in the RTL workload
run, and follow every cell of the layout back to the stage that added it
(``make -f scripts/power.mk power-report gate-activity cell-origin``).
Power is sign-off's, at tt_025C_1v80 with the workload's activity and no
glitch power. The SRAM figures rest on the macros' typical Liberty and the 5
mW per macro that the limits add, so they are estimates.

Power by kind
-------------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
   * - SRAM macros, Liberty
     - 14
     - 66.96
   * - SRAM macros, fixed 5 mW each
     - 14
     - 70.00
   * - registers
     - 13,787
     - 44.87
   * - clock tree (the tree builder's cells and 5 balance delays)
     - 1,921
     - 35.18
   * - buffers and inverters of timing repair (``rebuffer``)
     - 22,553
     - 26.91
   * - synthesized logic
     - 38,457
     - 15.07
   * - other repair buffers (``remap``, ``load_slew``, ``max_cap``, antenna, hold)
     - 6,092
     - 2.69
   * - clock gates
     - 69
     - 0.33
   * - total
     -
     - 262.04

The macros' Liberty puts the same internal energy on every rising edge of
``clk0`` and of ``clk1`` whatever ``csb`` is (9.59 pJ for the 256 x 32
macro, 13.81 pJ for the 512 x 32), so each macro drew the same power however
often it was accessed: 4.03 to 4.06 mW a frame bank, 5.76 to 5.78 mW a map or
log bank. The workload accessed them as follows (cycles with ``csb`` low, of
the run's 32,771):

.. list-table::
   :header-rows: 1

   * - banks
     - port 0
     - port 1
   * - frame, each
     - 3.6% (1,024 writes, about 150 sampler reads)
     - 89.1% (every sweep cycle)
   * - map, each
     - 19.5 to 20.9% (writes)
     - 30.7 to 31.5% (peak-finder reads)
   * - log
     - 1.6% (table writes after reset)
     - 1.2% and 0.5% (lookups)

Port 1 of a frame bank was read in every sweep cycle, though its word
address moves every fourth column.

Power by unit
-------------

The correlator takes 86.80 mW with its tiles: registers 32.35, its share
of the clock tree 19.51, repair buffers 18.95 and its synthesized logic
13.71. The named ``u_correlator`` cells alone give 48.30 mW. The lattice
fitter takes 11.41 mW and the peak finder 5.08, every other unit less than
2.3. Cells that synthesis or the layout left without a hierarchical name
take the unit that most named cells in their fan-out cone belong to (their
fan-in cone's where the fan-out gives none); 290 clock root buffers with no
majority are counted as shared.

Clock gates
-----------

12,357 of the 13,787 register clock pins (89.6%) reach a clock gate through
the tree. The 1,430 others take 6.81 mW, most of them the banks' 660 capture
registers (3.06 mW) and 360 correlator registers (2.05 mW). The big gates
are open most of the workload, since the units run most of each frame:

.. list-table::
   :header-rows: 1

   * - gate
     - open, % of the run
   * - lattice fitter
     - 92.6
   * - peak finder
     - 90.4
   * - each tile's window gate
     - 89.3
   * - bit sampler
     - 10.1
   * - window decoder
     - 5.2
   * - the indexer's store gate
     - 3.0
   * - the other 55 gates (templates, slots, settings, counts, output)
     - 0.0 to 0.8

Weighted by the registers behind them, the registers see 57.9% of the run's
clock edges.

Cells added by the layout
-------------------------

Synthesis gave 54,536 cells. The layout has 83,239 without taps, fill and
macros: it added 30,924 and removed 2,207 (mostly buffers that repair
replaced). By net class and stage:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area, um2
     - added by
   * - timing repair on data paths (with 2,849 ``remap``)
     - 17,978
     - 112,966
     - global placement 12,513, repair 590, clock tree stage 4,871
   * - correlator window nets
     - 3,114
     - 19,491
     - global placement 2,741
   * - other nets of 16 loads or more
     - 3,003
     - 20,452
     - global placement 2,209, clock tree stage 751
   * - hold repair
     - 2,073
     - 9,323
     - clock tree stage 605, route 1,468
   * - clock tree
     - 1,921
     - 29,436
     - clock tree stage
   * - scan enable
     - 1,793
     - 17,776
     - global placement 1,617
   * - correlator column broadcast
     - 438
     - 3,079
     - global placement 380
   * - ports, ties, antenna buffers and diodes, reset and test mode
     - 604
     - 3,749
     - repair and route

The timing-driven global placement adds most of them, 19,478 ``rebuffer``
cells on its own (128,718 um2, 24.40 mW). By unit the correlator gets 14,490
added cells and the lattice fitter 5,655. The cell area of 900,874 um2
(955,224 um2 with the 43,438 taps) splits into 577,291 um2 of synthesized
cells at their synthesized size, 86,274 um2 of scan swap, 21,038 um2 of
resizing in the layout and 222,762 um2 of added cells (19,893 um2 of removed
cells are out of it).

What followed
-------------

Every macro's clock ran in every cycle though most ports were idle, so the
power cut starts there: a clock gate on each port, opened by its chip select,
and reads at even columns in place of every cycle (run 22). Repair buffers
draw more than the synthesized logic, but they follow from the placement
and the timing, and the register and tree power sits behind gates that are
open about 90% of the workload, so neither offers a cut of the same size.

Not run: sign-off's other checks on this build, and the power of ECO
revision B of release 1.1 (262.5 mW in run 18).

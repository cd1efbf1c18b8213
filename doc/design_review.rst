Design review
=============

The architecture plan was reviewed twice before design work, each time by
readers who had only the requirements and the plan and who reported faults
with a failing case. The first round gave R1 to R15, the second S1 to S6. P1 was found later,
while the reference model decoded frames near the edge of the yaw range.
Release 1.2's memory clock gates and the column reader's reads at even
columns went through the same review, by a reader with only the
requirements and the changed specification, and gave M1 to M7. Release
1.3's spare cells and revision C were reviewed twice: the review of the
release's plan gave C1 to C5, whose fixes went into the specification
first, and a reader
with only the requirements, the specification and the interface document
then worked concrete cases through the written plan and gave D1 to D22.
E1 to E3 came from reading release 1.2 itself. F1 to F7 came from tests of
the release 1.3 candidate at its ports against the interface and the
specification, and the mends of F1 to F3 and F6 went through the same
review, by a reader with only the requirements, the specification and the
interface, which gave G1 to G6. H1 to H4 came from tests of release 1.3 at
its ports and on a bit-exact model of the specified algorithms. The
table keeps each finding, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs (``test=...``),
and unit benches by their folder under ``tests/unit``. A cover marked open is
not yet run; the README lists what is open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At yaw 0 with 5 px cells, neighbouring corners score +8,160 and
       -8,160, so a zero-clamped score finds every other corner and the
       lattice found is 7.07 px at 45 degrees.
     - high
     - The tile score is the absolute sum, its sign the polarity bit of the
       map entry, and the orientation bins cover 90 degrees.
     - Model test of both polarities at yaw 0; model cases at yaw 0 in which
       every corner of the rendered lattice is found; ``test=workload``
       checks the corner list of each frame through CORNER_SIGNATURE.
   * - R2
     - A sampler read of F3 between column reads replaces the captured word
       while columns are still being selected, and rows 11 to 18 of the next
       frame take old pixels.
     - high
     - The column reader reads all eight banks through port 1 (every cycle
       until release 1.1, at even columns from release 1.2), and the sampler
       reads port 0, which ingest leaves free.
     - ``test=workload`` at a saturated stream checks every map entry of
       every frame through MAP_SIGNATURE; the correlator unit bench checks
       each entry.
   * - R3
     - Position 8 needs column 15, reaches the packer at cycle 12 and waits
       for position 9 until 13, against the 10-cycle limit.
     - high
     - All eight banks are read every cycle, one column a read, and each
       entry is written alone with a two-byte mask at cycle 9. Release 1.2
       reads at even columns only, which puts odd columns at exactly 10
       cycles (M2).
     - Assertion in the correlator on the read-to-write latency of every
       position, active in every bench run.
   * - R4
     - With the top lattice row tilted 0.5 degrees, corners of the next map
       row arrive before any neighbour is indexed, and two thirds of the
       corners get no index.
     - medium
     - A 32-entry pending store, searched again against every corner that
       gets an index, in a fixed queue order.
     - Model cases at yaw 0.5, 10, 30 and -44 degrees, checked against the
       rendered truth; the fitter unit bench compares every case with the
       model; ``test=workload`` checks the indexed count in CORNER_COUNT.
   * - R5
     - One column moves per cycle, so a row takes 64 cycles, not about 60.
     - low
     - The specification states 3,648 cycles a sweep and about 3,800 a
       frame.
     - ``FIGURE frame_cycles`` of ``test=workload`` and its goal of 5,000.
   * - R6
     - axi_rst_n falling 0.6 ns before the core captures a template write
       mixes old bits and zeros, and a core reset during a read can drop
       arready while the host saw it high.
     - high
     - Each reset is synchronized for both edges in its own domain, bypassed
       in test mode, and a transfer accepted before a core reset gets
       SLVERR.
     - ``test=reset_core`` and ``test=reset_axi`` at several phases, with an
       access in the first cycle after each reset ends.
   * - R7
     - With zero corners the fit divides by zero, the buffer is never
       released and pix_ready stays low; a core reset at beat 500 makes beat
       501 row 0 of the next frame.
     - high
     - Ingest drops beats until a frame start and discards frames with wrong
       markers; a failed fit releases its buffer and sends quality 0.
     - ``test=bad_frames`` (blank, short, missing line end, frame start in
       mid-frame) and ``test=reset_core`` (reset mid-frame), each followed by
       a good frame.
   * - R8
     - Clearing enable and writing a template 12 cycles later is accepted
       while the sweep is at row 30.
     - medium
     - TEMPLATE writes are refused while busy, disable lets frames in flight
       finish, and THRESHOLD, PITCH and the shift are copied at the sweep
       start.
     - ``test=templates`` and ``test=settings``.
   * - R9
     - Frame N+1's corners reach the fitter about 180 cycles after sweep N
       ends, while the 600-cycle solve runs on the only set of sums.
     - medium
     - Two banks of sums; the next sweep waits for a free bank.
     - ``test=workload`` at a saturated stream, every position word against
       the model.
   * - R10
     - The compare had no timing room for the first ECO, frame N's yaw is
       known only at row 23 of sweep N+1, and the runner-up vote count
       reached no output.
     - medium
     - The compare keeps 1 ns of setup slack, the frame orientation is
       tracked in the sweep, and quality carries both vote margins.
     - Placed timing report of the compare stage (run records);
       ``test=workload`` checks STATUS.frame_orientation and quality.
   * - R11
     - The 53% start inside 7.0 mm2 leaves 0.42 mm2 for cells after 3.23 mm2
       of macros, 4.9 um2 a cell.
     - high
     - Utilization is counted as sign-off counts it, the 7.0 mm2 cap binds,
       and the measured start is recorded and listed where above 53%.
     - The floorplan check script on the placed scan netlist; a pending row
       with the figure.
   * - R12
     - Read-to-write latency over ten cycles.
     - high
     - As R3.
     - As R3.
   * - R13
     - Flat synthesis merges the equal window registers, and the 4,096-load
       broadcast returns.
     - medium
     - Each tile is a kept hierarchy with kept window registers.
     - Flop count per tile in the first netlist, in the run records.
   * - R14
     - The unit estimates add up to 90k, not 85k.
     - low
     - ORIENTATIONS is set at the first synthesis to land nearest 85,000
       placed cells.
     - First synthesis count and the sizing record in the run records.
   * - R15
     - Four columns a cycle cannot pass a 64-bit bus.
     - low
     - As R5.
     - As R5.
   * - S1
     - Parity taken on frame indices cannot be printed: a stage moved by one
       cell changes which cells carry X bits, and an X window then alternates
       between two Y bits.
     - high
     - Parity is defined on stage coordinates, and the anchor corner's
       polarity gives the colour of frame cell (0, 0). Test frames are drawn
       from one fixed stage map.
     - Model test that decodes two frames one cell apart and fails a
       frame-relative variant; the X and X-1 cases in ``test=workload``.
   * - S2
     - A skew of 200 ps between the clock pins at the fast corner breaks hold
       on a path signed off with zero slack, and the chip-level Liberty model
       hides it.
     - high
     - The pins may differ by up to 100 ps at every corner; the constraints
       add this to the setup and hold uncertainty between the two clocks,
       and the integration notes require the top to hold it.
     - Sign-off timing in both modes at both corners with the added
       uncertainty; the integration notes; ``make clock-report``, which holds
       the two trees' mean insertion delays within 0.1 ns of each other at
       both corners (passed on run 13's layout, -1 ps and -22 ps).
   * - S3
     - A dot is dark in a light cell and bright in a dark one, so a plain
       threshold reads every bit of one axis inverted, and the vote agrees
       on a wrong position with a full margin.
     - high
     - A 1 is a dot in the contrasting colour; the sampler inverts the
       thresholded value in light cells.
     - Model test of a dot in each colour; every decoded case against the
       rendered truth; ``test=workload`` position words.
   * - S4
     - The three reads of the 96-bit word can come from two frames when a
       word arrives between them.
     - medium
     - A read of POSITION_X copies the rest of the word into a holding
       register, and the interface document gives the read order.
     - ``test=registers`` with a new word arriving between the reads.
   * - S5
     - The AXI port can accept a write at 19.23 ns after the core entered
       reset at 9.615 ns, and a core reset of one clk cycle is seen by no
       AXI edge.
     - high
     - The core reset request is stretched to two axi_clk cycles, the AXI
       port closes at an axi_clk edge, and the core enters reset after it.
     - ``test=reset_short`` and ``test=reset_core``; an assertion in the AXI
       slave that no transfer is accepted while the core is unavailable.
   * - S6
     - A stream that stops in mid-frame leaves busy set, so every TEMPLATE
       write is refused until the sensor restarts or the core is reset.
     - medium
     - Clearing enable discards a partly received frame and frees its
       buffer; only frames received whole hold busy.
     - ``test=disable``.
   * - P1
     - At yaw 44.5 degrees the corners of one frame split between
       orientations 0 and 6, whose templates see the lattice turned by about
       90 degrees and give inverted polarity bits, so true neighbours fail the
       polarity test: 8 of 12 frames decoded at 44.5 degrees and 2 of 12 at
       44.9 (model sweep).
     - high
     - The fitter folds the polarity of a corner whose orientation lies more
       than half the orientations from the anchor's. With the fold every
       frame decoded from 40 to 44.9 degrees of either sign.
     - Model cases ``yaw44p5_split`` and ``yaw_m44p9_split``; the fitter unit
       bench against the model.
   * - M1
     - The memory clock gates add 28 clock-tree leaves and change the
       correlator's RTL after the freeze, while revision B was built by ECO
       on the frozen base, so the freeze figures, release 1.1 and the ECO
       runs no longer describe the base.
     - medium
     - The specification's revisions reopen the freeze for release 1.2. Both
       ECO patches are applied to the new base and both ECOs run again on
       its routed database.
     - ``make signoff`` of release 1.2 on the base and both ECO revisions
       (run 27, SIGNOFF PASS on all three).
   * - M2
     - With reads at even columns, the position whose last column is odd
       reaches its map write 10 cycles after the read address, exactly the
       limit, for 57 x 29 positions a frame. One read a word would give 12.
     - medium
     - Reads at even columns, not one a word. The specification states that
       no register stage may be added between the frame banks and the map,
       in the base or an ECO (the tie hold adds none).
     - Correlator assertions on the 9 cycles from each column to its map
       write and on the read in the column's cycle or the one before, in
       every bench run of both revisions; the correlator unit bench checks
       the read schedule.
   * - M3
     - Were ECO 2's flag placed behind a register write gate, a set at
       ``pos_valid`` with no AXI traffic would be lost, and behind the
       position output's gate, a clear while that unit idles.
     - medium
     - The flag is a register on the free clk with its set and clear in
       front of it, as the ECO 2 patch writes it, and the specification
       now says so. The memory gates do not touch either ECO's registers.
     - Revision B's bench runs (``test=vote`` and the flag's assertions) on
       the RTL and on the ECO 2 netlist in sign-off's gate-level simulation.
   * - M4
     - A closed gate holds a macro's clock low, so after its last access a
       port rests in the clock-low phase with chip select sampled low, a
       frame bank's port 0 for a frame and a log bank's port 0 until the
       next core reset. The kit's typical Liberty and functional model do
       not describe that state.
     - medium
     - None in the design. An extra closing edge after each burst would cost
       most of port 1's saving. The state is stated in the specification as
       unsimulated.
     - Open: no transistor-level simulation of a macro held in that state
       has been run.
   * - M5
     - The enable's budget was given as the period less the gate's clock
       insertion, but the tree balances the macro pin behind the gate, so
       the gate leads the launching registers only by its own delay.
     - low
     - The budget is written as the period less the gate's delay, the setup
       uncertainty, the latch's setup and the OCV of the non-common path.
     - Sign-off's setup check at the slow corner, which times each gate's
       enable.
   * - M6
     - The capture at the next edge was said to meet a closed gate, which
       holds only after a lone access; the reset text said no port is
       accessed in a reset's cycles, though one enabled the cycle before is
       sampled at its first edge; a departure still gave 9 cycles of latency;
       the unit table gave read capture to the frame banks alone.
     - low
     - Reworded in the specification.
     - The specification as changed.
   * - M7
     - The modes text gave ``scan_en`` as every gate's test enable; the
       assertion beside a gate could compare a net with itself; a test of
       the macros from the ports was named that no mode defines; the fast
       hold into the macros rests on typical views.
     - low
     - The gate list gives each gate's test enable; the enable and the chip
       select are separate assignments from the port's request; the macro
       test is removed; the macro hold margin is marked an estimate.
     - The specification as changed; the assertions in every bench run.
   * - C1
     - Freezing li1 fails revision C on its first rewired spare: a spare
       output has no wire in revision B, and reaching it needs an mcon via,
       whose li1 square the frozen check counts as a new li1 shape though
       the li1 mask does not change where it lies inside the pin.
     - high
     - The frozen layers are met5 and via4, base_layers keeps the cells, and
       the mask change list (merged polygons per GDS layer) shows li1
       unchanged.
     - Sign-off's frozen check on revision C (run 31) and ``make
       mask-changes``.
   * - C2
     - Spares in the compare take the sites that ECO 1's cells need: run 19
       found 126 of its 168 cells in one box, and a blockage there cost
       0.199 ns of setup.
     - high
     - No spare group in x 720 to 1,010 um, y 1,160 to 1,330 um, which holds
       ECO 1's cells and the entry registers that their paths end on; the
       compare's density with spares and ECO 1's cells is counted.
     - ECO 1 on the spare base: +0.188 ns of setup in the stage, 36.3% of
       the compare box and at most 47.3% in any 100 um window (run 29);
       sign-off's ECO 1 run (run 31).
   * - C3
     - A patch that saturates at 253 or more still turns every listed case
       into 255.
     - medium
     - 252 + 2 and 253 + 1 must give 254, and the bench's count stops at
       255 in place of its wrap.
     - Revision C's ``test=error_count``; a copy that saturates at 253
       failed it with 23 errors.
   * - C4
     - Spares sized on ECO 2's 24 cells miss revision C's mix (nine logic
       cells and a register in ECO 2 against about nine ORs, an AND of
       count[7:1] and one more gate).
     - medium
     - A generic mix of 21 cells a group, with the specification showing
       that ECO 2 maps onto two groups and revision C onto three.
     - The spare inventory (run 29) and revision C's stage, which took 11
       spares of three groups (run 30).
   * - C5
     - ``make signoff`` grows to four configurations and cannot pass without
       new records, since the spares move the base's figures and revision C
       has none.
     - medium
     - All four configurations are signed off on the candidate and their
       figures committed first; two sign-offs run side by side only if
       their measured memory fits. On release 1.3's mended layouts two did
       not fit (run 36), so ``make signoff`` runs one at a time.
     - Run 31 (records and memory), run 36 (memory) and the release run's
       record.
   * - D1
     - Revision C's first enable, ``(d | f | reset) & count != 255``, closes
       the count's gate through a core reset at 255, against the rule that
       every gate with reset registers behind it is open during reset.
     - high
     - The enable is ``reset | ((d | f) & count != 255)``, an O21AI. The
       count's reset is asynchronous, so it cleared either way.
     - ``test=error_count`` resets at 255 and reads STATUS in the first
       cycle after; ``make eco3-equiv`` (run 31).
   * - D2
     - 254 + 2 gives 254 if the adder adds the rise as ``{d & f, d ^ f}``
       and only the upper bit is dropped.
     - high
     - The specification gives the adder's form in revision B's netlist
       (``u = NAND2(d, f)``, low bit ``(d | f) & u``), so dropping the upper
       bit makes the low bit ``d | f``; equivalence with the RTL proves the
       result whatever the form.
     - ``make eco3-equiv`` and sign-off's equivalence of revision C;
       ``test=error_count``'s 254 + 2 case.
   * - D3
     - With spares the compare kept 1.19 ns and ECO 1 ended at -0.180 ns, so
       revision B fails setup and revision C's stage, which stops on any
       miss, cannot finish.
     - high
     - The keep-out takes in the entry registers (run 29).
     - Runs 28 and 29; sign-off's ECO 1 and ECO 2 runs (run 31).
   * - D4
     - The interface document says error_count wraps and lists no revision
       code 0x0F, and has no row for a discard and a failed word in one
       cycle.
     - medium
     - STATUS, INFO and the register rules say which revision does what,
       and two rows join *Requests that meet*.
     - The interface document as changed.
   * - D5
     - The specification gives no latency from a discard or a failed word
       to the count, so a bench cannot aim the rise of 2.
     - medium
     - The bench measures both latencies through the ports and fails if a
       required case never happened.
     - ``test=error_count``; a bench aiming one cycle late failed on "the
       count never rose by 2 from 252".
   * - D6
     - "Every spare input is tied low" read literally ties a spare flop's
       scan pins and breaks its chain.
     - medium
     - The specification lists each pin of the spare flop.
     - ``make scan-shift`` through every chain with the spares, base and
       revision C (run 31).
   * - D7
     - The requirements name two revisions, and revision C and the spares
       serve no function of the base.
     - medium
     - None in the design: release 1.3 adds revision C and the spares, and
       ships GDS, LEF, Liberty, netlist, SPEF and SDC of all three
       revisions.
     - Sign-off's revision C run (run 31); ``make views-eco3`` in the
       release run (open).
   * - D8
     - The frozen check can fail if the router moves clock or neighbouring
       wires, or metal fill changes.
     - medium
     - Wires on met1 to met4 may move; the clock tree check keeps cells,
       places and sinks; the layout has no metal fill.
     - Sign-off's frozen check on revision C, 8 of 8 (run 31).
   * - D9
     - Each used spare output needs a new mcon, and freeing a tied pin can
       leave the group's other tied inputs open.
     - medium
     - The tie nets of the taken spares are routed again as changed nets;
       the mask change list shows li1 unchanged.
     - ``make mask-changes``, sign-off's LVS of revision C (run 31).
   * - D10
     - A rewired path that misses hold at the fast corner has no cell to mend
       it.
     - medium
     - The stage stops on the miss; the patch then takes a spare delay cell
       or buffer.
     - Revision C's stage: fast hold as revision B's, +0.100 ns (run 29's
       layout).
   * - D11
     - A spare diode may stand too far from a long rewired net's gate.
     - low
     - The stage takes the nearest free diode of the load's groups and
       routes again; no jumper is offered. Listed as a weakness.
     - Revision C's stage found no antenna violation; sign-off's antenna
       check (run 31).
   * - D12
     - The groups stand farther apart than a small cell can drive, some
       regions have few groups, and the compare's density was not counted.
     - medium
     - The specification states the reach and the rule that follows from it
       (tap registers and buffered nets, replace a small gate's output);
       ``make spare-report`` gives each unit's distances and the compare's
       density.
     - ``make spare-report`` on run 29 (median 73 um, 95% 125 um; the map
       row's capture registers up to 1,034 um from a group, listed).
   * - D13
     - The gate that holds error_count is not in the gate list; if shared,
       closing it would freeze frame_count.
     - medium
     - The specification names ``u_error_count_gate``, which clocks
       error_count alone.
     - The specification as changed; revision C's netlist equivalence.
   * - D14
     - Spares are neither fixed nor all don't-touch, so a later stage could
       move or resize them.
     - low
     - The ECO stages lock every unchanged cell around legalization and
       check at their end that every spare is as it was.
     - "2860 spare cells as in the start" in both ECO stages (run 29).
   * - D15
     - The spare flops' domain and reset style are not stated.
     - low
     - 125 on clk, five on axi_clk; the block's reset registers reset
       asynchronously.
     - The spare stage's log (run 29).
   * - D16
     - Unused spare flops still draw clock power.
     - low
     - Reworded; sign-off's power figure includes them.
     - Sign-off's power check (run 31).
   * - D17
     - Chain lengths after the spares are not stated.
     - low
     - Stated: 916 to 927 on clk, 109 on axi_clk.
     - ``make scan-shift`` (run 31).
   * - D18
     - One tie drives 41 inputs.
     - low
     - None: the tie's net stays within its group's two rows.
     - Sign-off's electrical check of the base (run 31).
   * - D19
     - ECO 2's logic was given as 10 cells where the list holds nine.
     - low
     - Nine logic cells and a register.
     - The specification as changed.
   * - D20
     - The utilization with the spares is not restated.
     - low
     - Restated in the pending list from ``make utilization``.
     - ``make utilization`` (run 31).
   * - D21
     - The floorplan figure put the compare at the band's east end.
     - low
     - The figure says west, where the placer puts it.
     - The specification as changed.
   * - D22
     - The mask change list did not say which datatypes it compares.
     - low
     - Every GDS layer and datatype in either file is compared on merged
       polygons, and texts by string and place. Pin and label datatypes of
       an allowed layer count with it; any other change fails, a moved
       label on li1 among them.
     - ``make mask-changes`` and ``make mask-changes-case``.
   * - E1
     - The memory-gate assertions restated their own enable's assignment,
       so they could not fail unless that line was edited, and watched no
       gated clock.
     - medium
     - Each asserts at its port clock's rising edge that the port is
       selected or test enabled.
     - Bad copies (a test enable and a gate enable stuck open) failed every
       bench run; ``make unit-gate-case``.
   * - E2
     - The README's picture was run 13's placement coloured by unit.
     - low
     - The README shows the release's layout with the spare groups marked.
     - ``make picture``.
   * - E3
     - The base's setup slack fell from +0.527 to +0.147 ns on the lattice
       fitter's indexer, unexplained.
     - low
     - Read in run 31: one cycle from the search pointer through the
       32-entry store's read multiplexers and the box comparison.
     - Run 31's record.
   * - F1
     - Revisions B and C: with the tie hold on, a stage frame of orientation
       6 and then a frame of pixels 90 (every score 0, every position tied)
       gave STATUS.frame_orientation 0 and handed 0 to the next frame's ties,
       where the rule gives 6, position (0, 0)'s ``k*``.
     - high
     - The sweep's first entry sets the frame orientation whatever its
       score, later ones only a greater score (ECO 1). The specification's
       sentence names the first position that holds the greatest score. No
       other running maximum or first-of selection starts from a value that
       a legal input can equal (read through every unit and ECO patch).
     - ``test=tie_hold`` of revisions B and C (two flat frames after a seed
       of orientation ORIENTATIONS - 2); it failed on the old correlator
       with ``frame_orientation of word 18 is 0, expected 6``.
   * - F2
     - A whole frame, then 15,000 beats each with ``pix_frame_start`` 1 (all
       legal): ingest wrote frame bank 0 in every cycle, the sampler's reads
       of rows 0, 8 to 56 waited on it, and the frame's word came 15,002
       cycles after its last beat.
     - high
     - The sampler reads port 1 in the cycles the column reader leaves free,
       so no stream delays it: at most 369 cycles a frame (Bit sampler).
     - ``tests/unit/backend`` (ingest on bank 0, each bank in turn and the
       bank being read, with and without column reads, against the
       369-cycle bound; the old sampler missed it under every pattern but
       each bank in turn).
   * - F3
     - Frames of uniform random pixels at the reset settings gave 220 to 240
       corners, few of which indexed, and words came 8,292 to 10,251 cycles
       apart: the fitter searched one store entry a cycle while the peak
       finder waited.
     - high
     - The indexer compares half a store with the probe a cycle, at most 5
       cycles a corner, and finds the same matches (Index assignment); the
       schedule gives the cost of dense frames, whose period rests on
       measurement (H2). A whole-store compare, 4 cycles a corner, cost
       28,000 um2 more and did not close in layout (run 33).
     - ``tests/unit/lattice_fitter`` (fitter period bench: four random frames
       and a constructed 784-corner frame at the sweep's pace, end tokens
       within 4,998 cycles; the old indexer took up to 38,413).
   * - F4
     - A frame with a corner at every odd position (784, the most the rule
       allows) needed 7 cycles of sub-pixel divide a corner, 5,488 cycles in
       all, however fast the fitter.
     - high
     - The divider forms two quotient bits a cycle and takes the weight-16
       bit from the equality ``s = sp``: a corner every second cycle, the
       densest frame's peak finding ending 76 cycles after its last map row.
     - ``tests/unit/backend`` (peak finder: maps of 784, 770 and 252
       corners a row every 64 cycles, end token within 4,998 cycles of the
       start and 120 of the last row; the old divider missed both).
   * - F5
     - ECO 1 and ECO 2 sign-off froze no layer, and the ECO count took a
       moved SRAM as one of its 1% moves and compared no supply wire.
     - medium
     - Both configurations freeze met5 and via4, and the count fails a
       moved, turned or changed macro and any changed VPWR or VGND shape.
     - ``make eco-count-case`` (four bad records, each failing as it must).
   * - F6
     - The reset pins' hold false path also removed the removal and
       clock-gating hold checks of scan mode, on a reason that held only in
       functional mode.
     - medium
     - The reason now covers scan mode, and the tester's rule (the reset
       pins change only while the tester clock is stopped) stands in the
       interface's Scan and the integration notes.
     - Constraints and documents as changed; no test can see a tester.
   * - F7
     - Documents: the signature window (3,648 cycles), the frame
       orientation sentence, the registered inputs, a write split by a core
       reset, the search order, CORNER_COUNT[23:16], reset pulses between one
       and two cycles, and no operating conditions for the decoded word.
     - medium
     - Each sentence restated; the operating conditions come from the
       reference model (run 32).
     - Run 32 (no wrong word with both margins at 2 or more in 50,000
       frames at each of ORIENTATIONS 4 and 8 inside the conditions).
   * - G1
     - The signature window claimed 3,648 cycles; the word comes up to 1,269
       cycles into the next sweep, which reloads MAP_SIGNATURE at 3,648.
     - medium
     - At least 2,379 cycles, derived in the frame schedule.
     - The specification as changed.
   * - G2
     - The fitter's worst case was taken for the 784-corner frame, but a
       frame of 252 corners in rows 39 to 55 starts late and ends later
       (4,194 cycles at 4 cycles a corner).
     - medium
     - A frame that starts dense later ends sooner, because the peak finder
       keeps pace with the sweep until its first row of corners (rows from
       map row 39: 3,953 cycles at the ports, run 39).
     - ``tests/unit/backend`` (the peak finder's last-rows map) and
       ``tests/unit/lattice_fitter`` (three frames starting at rows 29, 39
       and 45; the bench's end-token offer at 3,768 cycles hides the
       fitter's own end on them).
   * - G3
     - A divider of four bits cannot give ``dx = +16``, which the rule
       allows where ``sp = s``.
     - low
     - The weight-16 bit comes from the equality, stated in Peak finder.
     - ``tests/unit/backend`` (peak finder maps with 31 of 32 ``dx`` values
       seen).
   * - G4
     - The interface lost its only frame-bank port-0 row.
     - low
     - A row for an ingest write meeting a port-1 read of the same macro.
     - The interface as changed.
   * - G5
     - The memory clock text assumed one capture register a bank.
     - low
     - The requester's capture register, and a column read followed by a
       sampler read among the back-to-back accesses.
     - The specification as changed.
   * - G6
     - Under ``test_mode`` the text did not say whether the stretch and the
       entry delay stay in the reset path, nor where the hold waiver stood.
     - low
     - The pins replace the whole reset sequence; the waiver and its reason
       stand in Clocks, resets and modes.
     - The specification as changed.
   * - H1
     - The operating conditions bounded neither the pixel noise nor the
       light and dark levels ("near 200 and 50"). With uniform noise of
       +-20 grey levels, 2 of 8,000 frames inside every listed condition
       gave wrong words with both margins at 2 or more, and a light level of
       170 gave 1 in 3,000.
     - high
     - The conditions bound the noise, drawn independently for each pixel,
       to +-10 grey levels and the levels to within 10 of 200 and 50, and
       name the default templates. A word is right when both margins are 2
       or more and at least 64 corners are indexed, because a fit from few
       corners was wrong from noise of +-6 on. Rare fits at ORIENTATIONS 4
       stand as an exception (Stage pattern code).
     - Runs 38 and 41 (run 41: no wrong word above the floor in 164,114
       frames at each of ORIENTATIONS 8 and 4 with every other condition at
       its ends) and ``make frame-words`` (six frames of run 38 through
       the block, each word the model's).
   * - H2
     - The frame schedule bounded the densest frames at about 4,690 cycles,
       but rows of corners of alternating polarity took 4,784 at the ports:
       the derivation left out how the peak finder hands its corners to the
       fitter, and the fitter alone needs only 3,590 on them.
     - medium
     - The schedule describes the hand-over through the corner queue and
       derives the period of any frame from the units' costs (H4).
     - Run 39 (``make frame-period``: 59 frames through the block and 80
       maps on the peak finder and the fitter); ``make frame-period-case``.
       The block's miss on the frame built from a searched map is H4.
   * - H3
     - The README called release 1.3 signed off, though the project's
       scripts missed four targets and ECO 1 passed sign-off only in a
       second run.
     - medium
     - The README says release 1.3 is not signed off, with each
       configuration's verdict and the four listed misses.
     - The README as changed.
   * - H4
     - A frame of pixels of many levels, with one programmed template of two
       terms, score shift 0 and corner threshold 40, took 5,001 cycles
       between position words at a saturated stream, against the
       requirement's 5,000 for any content. The peak finder held one corner
       at a time and scanned a map row without corners only once the fitter
       had taken it, so the two units worked in series at every change of
       row.
     - high
     - A corner queue of 40 corners between the peak finder and the fitter.
       The frame schedule derives the period of any frame from the units'
       costs, the pending store's corners and the normal sums' waits
       included, and bounds it at 4,799 cycles (Frame buffers and the frame
       schedule).
     - Run 42 (``make frame-period``: the built frame takes 4,054 cycles,
       every frame and map at most 4,206, each within its bound, through the
       block and on the hand-over bench); ``make frame-period-case`` (a queue
       of one corner must fail the bound).

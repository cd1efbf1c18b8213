Absolute position decoder: verification
=======================================

The block is verified against its reference model at three levels: the
model's own tests, unit testbenches for each group of units, and the
top-level testbench, which sees only the ports. The machine's sign-off
command then runs the top-level testbench on the RTL and on the netlists,
measures coverage and draws mutants. The project adds its own checks for
what sign-off does not measure.

Reference model
---------------

The model follows the specification to the bit and gives every intermediate
result. Its renderer draws frames of one fixed stage map, and the case
generator writes the test inputs and expected results to ``tests/cases``
(its README lists each case). A second script, beside its output in
``tests/cases/fitter_period``, writes the corner streams of the fitter's
period bench. ``make model`` runs the model's tests and checks that the
committed cases are what both scripts write today.

Unit testbenches
----------------

Each group of units has its own bench under ``tests/unit``: the front end
(registers and resets, ingest and frame control, position output, three seeds each), the
back end (log table builder, peak finder, bit sampler, window decoder), the
correlator with its tiles and banks (four orientations, the model's count,
and the model's cases) and the lattice fitter with its solver. Three of the
checks load a unit as the frame schedule can:

* Sampler: ingest writes a bank in every cycle (bank 0, each bank in turn,
  the bank being read) during sampling, with port 1 free or under the
  column reads, and the matrix must be right within the specification's 369
  cycles.
* Fitter period: the corners of four uniform random frames, of a
  constructed 784-corner frame and of three frames with 28 corners on each
  odd map row from row 39, 29 or 45 down, which start the fitter late,
  offered at the sweep's pace back to back, must get the model's indices and
  fits, each end token within 4,998 cycles of its frame start.
* Peak finder: maps at the densest corner spacing (784, 770 and 252
  corners), a map row every 64 cycles with the fitter always ready; each end
  token must come within 4,998 cycles of the frame start and within 120
  cycles of the last map row. A dense and a sparse map whose corners take
  sub-pixel steps of +16 (the right or lower neighbour equal to the centre),
  -15, 0 and +15 on both axes must give the reference's corners, each of the
  four values at least once.
* Frame period (``make frame-period``): frames of single bright pixels
  with two-term templates (rows, columns and checkerboards of alternating
  polarity over a PITCH sweep, late starts, random polarities, one from a
  hill climb over frames), of uniform random pixels with the default
  templates, and one of many levels built to give the corners of a searched
  map, each streamed six times through the whole block at a saturated
  stream, and the maps of corners of all of them and of more on the peak
  finder, the corner queue, the fitter and the map banks at the sweep's pace
  and on the fitter alone, at ORIENTATIONS 8 and 4 (428 runs). The hill
  climbs are ``tests/unit/frame_period/search_period.py``. Each frame must
  give the model's corner count, and no two position words or sweep starts
  may lie more than 5,000 cycles apart. The hand-over bench also checks each
  frame's period and the fitter's work against the specification's bounds
  for the frame's corner count. All 428 runs pass, the longest at 4,206
  cycles against a bound of 4,799 (run 42). ``make frame-period-case`` sets
  the limit to 3,900 and sees both benches fail on the rows frame (3,986
  cycles), and runs the hand-over bench with a queue of one corner, which
  must fail the bound on the frame pixels_seed1 (4,891 cycles against
  4,799).
* Noise frames (``make frame-words``): six frames of the operating range's
  noise plans streamed six times through the whole block at ORIENTATIONS 8
  and 4, every position word equal to the model's. ``make
  frame-words-case`` flips one bit of an expected word and sees the bench
  fail.

The fitter period bench offers a row's corners as fast as the fitter takes
them, and the peak finder's bench has a fitter that is always ready, so
neither sees the two units wait on each other; the hand-over bench does.

``make unit`` runs each bench in the four-state simulator from three start
states: every register unknown, as a netlist starts; every register at zero;
and random two-state values in the registers of the units under test, drawn
from the bench's seed. A run passes when the simulator ends without error and
the last verdict line of the bench is ``BENCH PASS``. All 57 runs pass on
the mended RTL (commit 39a2989, 6 runs side by side). On the RTL of commit
26d1e93 the three load checks failed every run on the faults they were
written for: ingest on bank 0, or on the bank being read, held the sampler
until it stopped; the fitter took its end tokens 8,162 to 9,218 cycles after
the frame start on three of the random frames and 38,413 on the constructed
one; and the peak finder ended the 784-corner map 6,486 cycles after its
start, 2,827 after its last row.
``make unit-case`` runs the position output's bench on a copy whose
``word_failed`` follows a good fit instead of a failed one, which fails with
2,450 errors. ``make lint`` lints the whole RTL with the
simulator's lint rules, and ``make lint-case`` sees it refuse a copy whose
4-bit iteration count takes a 5-bit sum.

Until commit 1b0cbb4 the unit benches ran in Verilator from zero starts,
the front end's and the correlator's also from random ones, in 21 minutes. Their random stimulus draws differently in the
two simulators, so counts such as the front end's discarded frames differ
between the two for the same seed. On commit 1b0cbb4 every run passed in
both.

Top-level testbench
-------------------

The testbench was written from the specification and the interface document
by someone who did not write the RTL. It checks every position word, and
after each word the map and corner signatures and counts, against the
model. Its twelve runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - eight good frames at a saturated stream, ``FIGURE frame_cycles``
   * - ``test=cases``
     - the other good cases and the saturated one, with each frame's ingest
       overlapping the previous frame's sampling
   * - ``test=backpressure``
     - gaps in the stream and frames faster than the decode
   * - ``test=reset_core``, ``test=reset_axi``, ``test=reset_short``
     - each reset alone in mid-traffic, short resets, an access in the first
       cycle after each reset ends, and a reset pin pulse under ``test_mode``
       between two clk edges, in the cycle of a failed word
   * - ``test=registers``
     - reset values, strobes, read-only and unmapped addresses, a read and a
       write meeting, the position word's holding register
   * - ``test=templates``, ``test=settings``, ``test=disable``
     - template writes while busy, settings written mid-frame, disabling with
       a half-received frame
   * - ``test=bad_frames``, ``test=vote``
     - blank, short and broken frames, few corners and scrambled dots

Each revision's patch changes one run and keeps the rest: revision B's bench
runs ``test=tie_hold`` and ``test=margin_flag``, and revision C's runs
``test=error_count`` in place of ``test=bad_frames``, with the bad frames
first. That run drives the count through the ports alone, with bursts of
discarding beats and blank frames whose failed words land in the cycle of a
discard. It measures both latencies to the count first (2 cycles from a
discarding beat's acceptance, 3 from a failed word), since the specification
gives neither, and compares all 556 STATUS reads cycle by cycle with the
bench's count, which stops at 255 in place of its wrap. It then checks that
every boundary case happened: 252 + 2 and 253 + 1 give 254; 253 + 2, 254 + 1,
254 + 2, 255 + 1 and 255 + 2 give 255. A core reset in mid-count and two at
255, each followed by a STATUS read in the first cycle after it, must read 0.
A copy of the RTL that saturates at 253 failed it with 23 errors, revision
B's wrapping count failed it, and a bench that aimed the discard one cycle
late failed on "the count never rose by 2 from 252". A rise of 2 cannot be
seen at the ports as such, since the capped sum does not depend on the
order of the two events; the bench infers it from the measured latencies.
frame_count's wrap is not exercised (256 words, about 950,000 cycles). The
run adds about 10 s, and revision C's twelve runs take 85 s together.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
draw of run 08 caught 28 of 30 and 18 of 20.

One of its four survivors, ``position_output`` ``word_failed`` never reset, is
answered by ``test=reset_short``. The synchronized core reset always holds a
clk edge, which loads the flop with 0, so only a pulse of the reset pin under
``test_mode`` that falls between two clk edges shows it. The run gives that
pulse in the cycle in which a failed word leaves. Without the reset the flop
stays 1 into the next edge, error_count becomes 1 and STATUS reads
0x0001_0000 instead of 0. We saw the run fail on a copy of the RTL with that
reset removed, and pass on the RTL. The release runs 14 and 16, and CI on
commit 23fe565, caught 28 of 30 and 19 of 20, with mutants 3, 10 and 99
left.

Release 1.2's RTL changed the draw: sign-off set aside three mutants that
change only a RAM's idle pins or unused reads (21, 23 and 24) and drew
others in their place. Its run on commit cd1ef0e (run 23) caught 27 of 30
and 19 of 20, with survivors 3, 10 and 32 in the first draw and 98 in the
second. Mutant 98 is release 1.1's 99, the same change.

The survivors change nothing that the specification defines at the ports
or registers under any stimulus that we found, so they stay listed here:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - 3, ``bit_sampler`` idle stuck at 1
     - Idle feeds only busy and the sampler's own clock gate. While the
       sampler works, its buffer is held and the fitter holds its bundle. In
       the cycle after it completes, the fitter's idle is still 0, and from
       then on the window decoder is running, or holding its result, until
       the sampler lets the cells go. The decoder leaves cells waiting only
       while table_ready is 0, which follows a core reset alone, and that
       reset drops the frame too. So busy is 1 in every such cycle, and the
       gate, open through ``fit_valid``, misses only cycles in which no
       register of the sampler loads.
   * - 10, frame bank 1 ``port1_read_pending`` stuck at 1
     - The correlator reads port 1 at even columns of a sweep, and the
       capture loads once after each read. Stuck, it loads in odd columns
       and outside sweeps too, but the port's clock is gated then, so the
       macro's outputs still hold the word just read, and the capture takes
       the word it already holds.
   * - 32, ``peak_finder`` ``spare_bank`` constant bit inverted
     - The spare bank becomes none, so the peak finder reads port 1 of the
       fourth map bank too, the one the correlator may be writing. Its data
       are never selected, so no map entry or corner changes. The peak
       finder's unit bench fails it (below).
   * - 98, ``window_decoder`` ``decode_ok`` stuck at 1 outside its load
       cycle
     - The position output reads it only when it takes a result. Two results
       are always a sweep apart, long after the output's 33 cycles, so the
       output takes every result in the cycle after the decoder loads it.
       Only ``scan_en`` high in operation, which opens the output's capture
       gate, would show it, and the interface allows that in scan test alone.

Survivor 32 is answered by the peak finder's unit bench, which reads only
the unit's ports: in every cycle that reads the map it requires exactly
three banks, the rows ``py - 1``, ``py`` and ``py + 1`` at one word, and at
each frame's end every row read with its neighbours at all 29 words. On a
copy with the mutant it failed in every read cycle (``map read of 4 banks
(enables 1111), expected three``), as the bench before the check did through
its rule on rows not yet written; both pass on the RTL (54 of 54 unit
runs). The top-level testbench is locked and does not see it.

The draw on release 1.3's RTL caught 26 of 30 and 18 of 20. Besides the
sampler's idle (now mutant 4), 32 and 98, it left three survivors, which the
unit benches now answer or which nothing can show:

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - 1, ``lattice_indexer`` ``chosen_step``, bit 0 of the running value
       stuck at 0 where a held step is ORed in
     - Nothing can show it. The running value is ORed only at the oldest
       held slot, and ``oldest`` is one-hot, so the value is 0 there. A copy
       with the change passed both fitter benches, and Yosys's equivalence
       passes, with the indexer's registers paired by name, found it equal
       to the RTL. The bench's pending-steps frame, which pushes +a, -a and
       +b oldest first from the older half and then -b, fails a copy whose
       held step reads bit 0 as 0.
   * - 27, ``newer_parity`` of bank entry 13 with ``indexed_j`` bit 0 stuck
       at 1
     - The fitter bench's two slot-13 frames put the anchor (j = 0) in slot
       13 and offer its right neighbour. On a copy with the change they
       failed on ``count is 14, the reference 15`` and ``count is 15, the
       reference 14``. Random frames of both fitter benches failed it too.
   * - 109, ``decode_count`` loaded in every cycle (``finish`` stuck at 1
       for it)
     - The window decoder bench offers the next matrix, with another count,
       while a result waits. A copy with the change failed on ``waiting
       result changed by the next matrix``.

All 57 unit runs pass on the RTL.

The corner queue changed the draw. On release 1.4's base (run 43) sign-off
caught 27 of 30 and 18 of 20, with survivors 1, 4 and 28 and, of the control mutants,
98 and 109. Survivors 1, 4, 98 and 109 are the mutants above, and 28 is the
one that was 27 there; ``make unit-mutant-28`` writes it into a copy of the
indexer, and the fitter bench fails it (``fit 37: ok is 0, the reference
1``). Sign-off set aside mutants 24 and 25 by its own rule, without proof,
and drew others in their place. Each holds the port-1 select of a bank on
(map bank 1, log bank 1), and the port's clock runs only in the cycles that
select it, so no read can change. ``make bank-select-mutants`` runs a
map bank and a log bank beside copies that carry them, with the kit's SRAM
models, on 20,000 cycles of random accesses (9,958 reads) and requires equal
read data in every cycle; it passes. ``make bank-select-mutants-case`` gives
it copies that never select port 1, and it fails them (``map 52a026ca
against xxxxxxxx``).

The unit benches also fail the three survivors that the top-level
testbench leaves and that can change a unit's ports. ``make unit-mutants``
(part of ``make ci``) writes each mutant into a copy of its unit and
requires the unit's bench to fail it from the zero start. On commit
263df24's RTL the copies failed as follows (first runs by hand, then the
target), and the unchanged RTL passes the benches. Given a copy that
changes only a comment, the target failed on ``the bit_sampler_tb bench
passed`` the copy, as it must:

.. list-table::
   :header-rows: 1

   * - mutant
     - bench and its first failures
   * - 4, ``bit_sampler`` idle stuck at 1
     - bit sampler (also from the x start): ``cells dropped before they
       were taken``, since the bench requires idle at 0 while the matrix
       waits to be taken
   * - 32, ``peak_finder`` ``spare_bank`` constant bit inverted
     - peak finder: ``read of map row 3 with 3 rows written``, then ``map
       read of 4 banks (enables 1111), expected three``
   * - 98, ``window_decoder`` ``decode_ok`` loading 1 in every cycle
       without a result
     - window decoder (also from the x and random starts): ``case 16:
       passed values differ``, then ``decode bundle changed before it was
       taken``

So of run 34's survivors only mutant 1, which nothing can show, is answered
by reasoning and a proof alone.

We also tried to settle survivors 3, 10 and 98 by proofs of equivalence
(``make mutant-proofs``, on the RTL of commit ecf1924). Each proof compares
the RTL with a copy that carries the mutant, synthesized with the registers
named as in the RTL. Both start from ``rst_n`` and ``axi_rst_n`` held low for
twelve rounds of both clocks, and each power-up of the mutant must then act
as one of the RTL's. ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` is left out. A gated clock's edge at the end of the core reset
does not load a register whose clear ends on it, which the removal checks
of timing sign-off ensure. Each proof takes one unit and leaves the other
units as black boxes, whose input pins are compared and whose outputs are
free. Where the unit needs more from the block, one stated assumption is
written into both designs.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit compared
     - assumption
     - verdict
   * - 3, ``bit_sampler`` idle stuck at 1
     - fitter, sampler, decoder, output and frame control
     - the log tables are built before the first bundle reaches the decoder
     - undecided after 1,091 s
   * - 10, frame bank 1 ``port1_read_pending`` stuck at 1
     - correlator and frame banks
     - none
     - not equivalent under the pairing of registers by name, with no
       complete trace (81 s), so undecided
   * - 98, ``window_decoder`` ``decode_ok`` stuck at 1 outside its load
       cycle
     - window decoder and position output
     - the output takes each result in the cycle after the decoder loads it
     - undecided after 886 s

The whole block without boxes or assumptions (``make mutant-proof-NAME
MUTANT_FORMULATION=block``) stayed undecided for all three after 1,056 to
1,137 s, before the rule on the reset's last edge was added. None of the
three is proved, so each stands in ``signoff/pending`` as a listed miss of
``make mutant-proofs``. Survivor 32's proof, peak finder and map banks
compared, ends not equivalent at map bank 3's ``csb1`` with no complete
trace (31 s), since the macros are compared at their pins, so it is listed
as undecided too. The proof does fail where a mutant shows: in ``make
mutant-proofs-case`` the sampler's read is stuck at 1, and the proof ends
not equivalent in 48 s at the frame banks' port 0 pins. On release 1.2's
RTL the frame bank proof runs too (not equivalent, 66 s, before the reset
rule), but its black-boxed macro may change its outputs while the real one
holds them behind the gated clock, so without a macro model it cannot
decide that mutant. The proofs take about 20 minutes each and run outside
CI and ``make signoff``.

Memory clock gates
------------------

Each SRAM port's clock gate has an assertion beside it that watches the
gated clock: at each rising edge that reaches the macro, the port's ``csb``
must be low or the bank's test enable high. Release 1.2's assertions
restated the enable's own assignment and watched no gated clock, so they
could not fail. With the new ones, a frame bank whose port 0 gate has its
test enable tied high, and a map bank whose port 1 gate enable is tied
high, failed every bench run (sign-off's bench check, 0 of 12) and the unit
benches that use those banks, while the unchanged RTL passed 12 of 12 and 54
of 54 unit runs. ``make unit-gate-case`` repeats the first in CI. The
assertions see the bank's test enable, so ``test_mode`` stuck high at the
top passes them. The correlator unit
bench checks the column reader's schedule against the specification: a read
of every bank at each even column with its word address, none at odd
columns or outside a sweep, and each map write at most 10 cycles after the
read of its last column's word. It failed on six wrong copies of the
correlator (reads in every cycle, one read a word, a read in the sweep-start
cycle, reads held on through reset, the next word at the third column, and
map writes one cycle late) and passes on the RTL, 54 of 54 unit runs.

The bench cannot see a gate that opens too often, since the macros' model
does what it did with a free clock, so such a mutant would survive were it
drawn; the assertions are what catch it. Sign-off sets aside a mutant that
changes only a RAM's pins while idle.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - check
     - seen to fail on
   * - ``make equiv``
     - the latest netlist of the flow is proved equal to the RTL, scan held
       off
     - a netlist copy with an output buffer turned into an inverter
   * - ``make eco1-equiv``, ``make eco2-equiv``, ``make eco3-equiv``
     - each ECO revision's routed netlist is proved equal to its patched
       RTL, scan held off (equivalent on run 13's layouts and in run 16;
       revision C's on run 29's layout; all three on run 34's).
       Sign-off's own comparison leaves 4 compare points of each ECO
       revision, the correlator's entry registers among them, to random
       cycles (run 16), and this proof covers them
     - the first ECO's netlist against the base RTL, which it must not
       equal (not equivalent, 48 registers without partner)
   * - ``make scan-shift``
     - a pattern shifted through each of the 16 chains arrives after exactly
       the chain's length
     - ``make scan-shift-case``, a copy with chain 5 one flop short
   * - ``make reset-x``
     - no control output is unknown after reset, in a four-state simulation
       of the RTL and the synthesized netlist
     - ``make reset-x-case``, the same bench with no reset
   * - ``make clock-report``
     - the mean insertion delays of the two trees differ by 0.1 ns or less
       at both corners; it also prints each tree's skew and the port
       registers' offsets, which sign-off's clocks check judges
     - a database without a tree, and run 11's layout (+0.314 ns at the
       slow corner)
   * - ``make route-overflow``
     - no gcell edge over the adjusted capacity in the global routes that
       each detailed route follows: the route stage's, after repair,
       antennas and the rounds of rerouting, and the detailed stage's two
       re-routes. Each session counts the edges from the router's markers
       after a session that changes nothing and prints the count; the worst
       count of each stage is judged, and a log without one fails
     - every layout up to run 17 (run 13: 59 and 2 edges, by the earlier
       reading of the router's last message); since run 18, the logs of run
       16, which hold no count, and a copy of run 18's logs with the
       detailed stage's count set to 3; since run 22, a log whose first
       detailed session left 4 edges and whose second left none
   * - ``make eco-overflow``
     - no gcell edge over the adjusted capacity in any global-route session
       of the ECO stages that a detailed route follows. Each session prints
       its count from the router's markers; a log without counts, or a
       count line that does not read, fails
     - a log with no count (run 18's ECO logs), a log with one session at 7
       edges and a line that does not read; and the ECO layouts of run 18
       (ECO 1: 108, 130 and 0; ECO 2: 0 and 60, run 19). It passed on a
       log whose every count is zero
   * - ``make eco1-count``, ``make eco2-count``, ``make eco3-count``
     - each revision's cells added and moved against the ECO limits, counted
       against its start; every macro kept with its master, place and
       orientation, and every shape and via of the VPWR and VGND special
       wires kept
     - ``make eco-count-case``, four changes of ECO 1's record (a macro
       moved, turned, given the other SRAM master, and a VPWR shape
       stretched), each of which must end in its failure line; the record
       is changed, not the layout, because the two SRAMs' pins differ and no
       master swap between them exists
   * - ``make utilization``
     - the placed design's utilization against the specification's 53%
     - every layout so far (run 13: 60.0%)
   * - ``make check-floorplan``
     - die, utilization, macro places and halos, pin sides and order,
       routing layers, scan chains
     - ``make check-floorplan-case``, committed bad settings
   * - ``make unit``
     - each unit bench passes from three start states (57 runs)
     - ``make unit-case``, the position output with ``word_failed``
       inverted
   * - ``make lint``, ``make eco-lint``
     - the RTL, and each ECO revision's patched RTL, passes the simulator's
       lint rules (all three passed on commit 0fd3fdd)
     - ``make lint-case``, a copy with a width cut
   * - ``make cases-check``
     - the committed cases, and the fitter period cases, equal what the
       model's scripts write
     - ``make cases-check-case``, a copy with one expected word changed
   * - ``make views-check``
     - the hand-off views read back: LEF outline and pins, the models' pins
       against the LEF, clock to output and input paths shorter at the fast
       corner, every loaded net annotated by each SPEF
     - the models of run 08 under its first criterion, which compared setup
       values across corners (since corrected)

A check whose make target stands as a key in ``signoff/pending`` still runs
in CI and prints its findings, as a listed miss. Today these are the
utilization and the ECO stages' overflow, whose figures are in their rows.
The base revision's route overflow left that list with run 18, whose layout
passes it. CI builds no ECO revision, so ``make eco-overflow`` runs in
``make signoff`` only.

Revision B benches
------------------

Each ECO revision has its own bench, model and cases, patched from the base
ones (``eco/``). Sign-off allows twelve runs, so each new run starts with the
base run it replaces in the list: ``tie_hold`` runs the template test first,
and ``margin_flag`` the vote test.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``tie_hold``
     - ties between two and among three orientations with the hold off and
       on, over a sequence of frames whose history each frame leaves; a
       failed fit and a discarded frame between held frames; writes of
       tie_hold in the middle of a sweep, off and then on, taking effect at
       the next sweep; CONTROL bit 8 written by byte 1 alone; an AXI reset
       alone in mid-frame keeps the bit and the history, a core reset clears
       both and the first frame after it ties to orientation 0; INFO's
       revision code; two flat frames, every position tied at score 0, after
       a frame of orientation ORIENTATIONS - 2 keep that orientation in every
       map entry and in STATUS.frame_orientation
   * - ``margin_flag``
     - the flag set by an x margin and by a y margin below 2, not by a margin
       of 2 or a failed fit; write 1 to clear with ``s_axi_wstrb[3]``, and
       writes that leave it; a set and a clear in one cycle; a clear in the
       first cycle after each reset ends; each domain's reset alone in
       mid-traffic

Expected maps, signatures and words come from the patched model. Its 44 unit
tests pass on revision B, among them one that shows a compare taking the
highest tied index failing the tie rule. The runs were seen to pass on
both revisions in Verilator, except the flat frames of ``tie_hold``: the
RTL reports frame orientation 0 for the first and ties the second to 0. The
tie-hold run on the base RTL was not run here.

In the four-state simulator the assertion ``queue_within_store`` of the
lattice indexer failed five times in the first 48 ns of every run. The core
reset passes through clocked stages and is unknown for its first five
``clk`` edges, so the indexer's queue count is unknown too. An unknown
``disable iff`` condition does not disable a check, and an unknown compare
fails it, as IEEE 1800 requires. The other assertions are implications and
pass vacuously there. Verilator starts from zeros and never saw it. The
testbench now holds the design's assertions off until it releases the first
reset, by which time the core reset has acted. After that every run passed in
the simulator with no assertion failure, the twelve of the base revision and
the twelve of revision B (seed 1, commit 11137f7's sources).

# UNIT BENCHES
# Each bench in tests/unit runs in the simulator from three start states: x,
# every register unknown, as a netlist starts; zero, every register at 0; and
# random, two-state values drawn in the registers of the units under test, with
# the bench's seed. A run passes when the simulator exits 0, the last verdict
# line of its log is BENCH PASS, and no line says BENCH FAIL. make unit runs
# them UNIT_JOBS at a time, one thread each, and ends on a count.
UNIT_BUILD := build/unit
UNIT_JOBS ?= 4
UNIT_STARTS := x zero random

UNIT_FRONTEND := tests/unit/frontend
UNIT_BACKEND := tests/unit/backend
UNIT_CORRELATOR := tests/unit/correlator
UNIT_FITTER := tests/unit/lattice_fitter
UNIT_FITTER_RTL := rtl/lattice_fitter.sv rtl/lattice_indexer.sv rtl/normal_sums.sv rtl/lattice_solver.sv \
    rtl/serial_multiplier.sv rtl/serial_divider.sv rtl/clock_gate.sv
UNIT_CORRELATOR_RTL := rtl/clock_gate.sv rtl/signature_crc.sv rtl/template_tile.sv rtl/correlator.sv \
    rtl/frame_bank.sv rtl/map_bank.sv
# The correlator runs at four orientations and at the model's count.
UNIT_ORIENTATIONS := $(shell sed -n 's/^localparam int CASE_ORIENTATIONS = \([0-9]*\);/\1/p' tests/cases/cases.svh)

# $(call unit_bench,NAME,TOP,SOURCES,ARGUMENTS,UNITS,SEED) adds a run for each
# start; UNITS are the modules whose registers the random start draws.
unit_runs :=
define unit_bench
unit_runs += $(addprefix $(1).,$(UNIT_STARTS))
unit_top_$(1) := $(2)
unit_sources_$(1) := $(3)
unit_arguments_$(1) := $(4)
unit_units_$(1) := $(5)
unit_seed_$(1) := $(6)
endef

# Front end: registers and resets, ingest and frame control, position output,
# each with three seeds of its random traffic.
$(foreach seed,1 2 3,$(eval $(call unit_bench,registers_tb.seed$(seed),registers_tb, \
    rtl/reset_sync.sv rtl/clock_gate.sv rtl/reset_control.sv rtl/axi_lite_slave.sv rtl/control_registers.sv \
    $(UNIT_FRONTEND)/registers_tb.sv,+seed=$(seed),reset_control axi_lite_slave control_registers,$(seed))))
$(foreach seed,1 2 3,$(eval $(call unit_bench,ingest_tb.seed$(seed),ingest_tb, \
    rtl/clock_gate.sv rtl/pixel_ingest.sv rtl/frame_control.sv $(UNIT_FRONTEND)/ingest_tb.sv, \
    +seed=$(seed),pixel_ingest frame_control,$(seed))))
$(foreach seed,1 2 3,$(eval $(call unit_bench,position_output_tb.seed$(seed),position_output_tb, \
    rtl/clock_gate.sv rtl/position_output.sv $(UNIT_FRONTEND)/position_output_tb.sv, \
    +seed=$(seed),position_output,$(seed))))

# Back end.
$(eval $(call unit_bench,log_table_builder_tb,log_table_builder_tb, \
    rtl/log_bank.sv rtl/clock_gate.sv rtl/log_table_builder.sv $(UNIT_BACKEND)/log_table_builder_tb.sv, \
    +seed=1,log_table_builder,1))
$(eval $(call unit_bench,peak_finder_tb,peak_finder_tb, \
    rtl/map_bank.sv rtl/clock_gate.sv rtl/signature_crc.sv rtl/peak_finder.sv $(UNIT_BACKEND)/peak_finder_tb.sv, \
    +seed=1,peak_finder,1))
$(eval $(call unit_bench,bit_sampler_tb,bit_sampler_tb, \
    rtl/frame_bank.sv rtl/clock_gate.sv rtl/sample_axis.sv rtl/bit_sampler.sv $(UNIT_BACKEND)/bit_sampler_tb.sv, \
    +seed=1,bit_sampler,1))
$(eval $(call unit_bench,window_decoder_tb,window_decoder_tb, \
    rtl/log_bank.sv rtl/clock_gate.sv rtl/log_table_builder.sv rtl/window_decoder.sv \
    $(UNIT_BACKEND)/window_decoder_tb.sv,+seed=1,log_table_builder window_decoder,1))

# Correlator, with the template tiles and the banks; the model's cases run at
# the model's orientation count.
$(foreach count,4 $(UNIT_ORIENTATIONS),$(eval $(call unit_bench,correlator_tb.k$(count),correlator_tb, \
    $(UNIT_CORRELATOR_RTL) $(UNIT_CORRELATOR)/correlator_tb.sv,-GORIENTATIONS=$(count),correlator,7)))
$(eval $(call unit_bench,correlator_tb.cases,correlator_tb, \
    $(UNIT_CORRELATOR_RTL) $(UNIT_CORRELATOR)/correlator_tb.sv,-GORIENTATIONS=$(UNIT_ORIENTATIONS) +cases,correlator,7))

# Lattice fitter and its solver; the period bench streams the corners of heavy
# frames at the peak finder's pace.
$(eval $(call unit_bench,lattice_fitter_tb,lattice_fitter_tb, \
    $(UNIT_FITTER_RTL) $(UNIT_FITTER)/lattice_fitter_tb.sv,-Itests/cases -I$(UNIT_FITTER),lattice_fitter,1))
$(eval $(call unit_bench,fitter_period_tb,fitter_period_tb, \
    $(UNIT_FITTER_RTL) $(UNIT_FITTER)/fitter_period_tb.sv,-Itests/cases/fitter_period,lattice_fitter,1))
$(eval $(call unit_bench,lattice_solver_tb,lattice_solver_tb, \
    rtl/lattice_solver.sv rtl/serial_multiplier.sv rtl/serial_divider.sv $(UNIT_FITTER)/lattice_solver_tb.sv, \
    -I$(UNIT_FITTER),lattice_solver,1))

# $(call unit_judge,LOG,STATUS) prints pass or FAIL for a run's log.
unit_judge = if [ $(2) -eq 0 ] && [ "$$(grep -E 'BENCH (PASS|FAIL)' $(1) | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q 'BENCH FAIL' $(1); then echo pass; else echo FAIL; fi

# Each run writes its verdict and never stops the others.
# $(call unit_start,RUN) is the start state of a run such as ingest_tb.seed2.random.
unit_start = $(patsubst .%,%,$(subst random,random:$(unit_seed_$(basename $(1))),$(suffix $(1))))
$(UNIT_BUILD)/%.verdict: FORCE
	@mkdir -p $(UNIT_BUILD)
	@$(call simulate,$(unit_sources_$(basename $*)),$(unit_top_$(basename $*)),-Itests/cases \
	    $(unit_arguments_$(basename $*)) $(call simulate_start,$(call unit_start,$*),$(unit_units_$(basename $*))), \
	    1,$(UNIT_BUILD)/$*.log); \
	status=$$?; \
	verdict=$$($(call unit_judge,$(UNIT_BUILD)/$*.log,$$status)); \
	echo "$$verdict $*: $$(grep -h -E 'checks|FIGURE|outcome' $(UNIT_BUILD)/$*.log | tr '\n' ' ')" > $@

.PHONY: unit unit-runs unit-case unit-gate-case lint lint-case
unit-runs: $(addprefix $(UNIT_BUILD)/,$(addsuffix .verdict,$(unit_runs)))

unit:
	@rm -f $(UNIT_BUILD)/*.verdict
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) unit-runs
	@for run in $(unit_runs); do \
	    test -f $(UNIT_BUILD)/$$run.verdict || echo "FAIL $$run: no verdict"; \
	    cat $(UNIT_BUILD)/$$run.verdict 2>/dev/null; \
	done > $(UNIT_BUILD)/summary.txt
	@cat $(UNIT_BUILD)/summary.txt
	@echo "$$(grep -c '^pass' $(UNIT_BUILD)/summary.txt) passed, $$(grep -c '^FAIL' $(UNIT_BUILD)/summary.txt) failed"
	@! grep -q '^FAIL' $(UNIT_BUILD)/summary.txt

# A copy of the position output in which a failed fit is flagged as good must
# fail its bench.
unit-case:
	@mkdir -p $(UNIT_BUILD)/case
	sed 's/word_failed <= last \&\& !fit_ok;/word_failed <= last \&\& fit_ok;/' rtl/position_output.sv \
	    > $(UNIT_BUILD)/case/position_output.sv
	@! cmp -s rtl/position_output.sv $(UNIT_BUILD)/case/position_output.sv || { echo "the copy is unchanged"; exit 1; }
	@if $(call simulate,rtl/clock_gate.sv $(UNIT_BUILD)/case/position_output.sv $(UNIT_FRONTEND)/position_output_tb.sv, \
	        position_output_tb,+seed=1,1,$(UNIT_BUILD)/case/position_output.log) \
	    && [ "$$($(call unit_judge,$(UNIT_BUILD)/case/position_output.log,0))" = pass ]; then \
	    echo "the bench passed a position output that flags failed fits as good"; exit 1; fi
	@grep -E 'checks|BENCH' $(UNIT_BUILD)/case/position_output.log | head -5
	@echo "the bench failed the changed unit, as it must"

# A frame bank whose port 0 gate has its test enable stuck high must fail the
# sampler's bench on the gated-clock assertion.
unit-gate-case:
	@mkdir -p $(UNIT_BUILD)/case
	sed '/u_port0_gate (/,/);/s/\.test_enable(test_enable)/.test_enable(1'"'"'b1)/' rtl/frame_bank.sv \
	    > $(UNIT_BUILD)/case/frame_bank.sv
	@! cmp -s rtl/frame_bank.sv $(UNIT_BUILD)/case/frame_bank.sv || { echo "the copy is unchanged"; exit 1; }
	@if $(call simulate,$(UNIT_BUILD)/case/frame_bank.sv rtl/clock_gate.sv rtl/sample_axis.sv rtl/bit_sampler.sv \
	        $(UNIT_BACKEND)/bit_sampler_tb.sv,bit_sampler_tb,-Itests/cases +seed=1,1,$(UNIT_BUILD)/case/frame_bank.log) \
	    && [ "$$($(call unit_judge,$(UNIT_BUILD)/case/frame_bank.log,0))" = pass ]; then \
	    echo "the bench passed a frame bank whose port 0 clock runs free"; exit 1; fi
	@grep -m 1 'port0_clock_when_selected' $(UNIT_BUILD)/case/frame_bank.log \
	    || { echo "the gated-clock assertion did not fire"; exit 1; }
	@echo "the bench failed the free-running port clock, as it must"

# SURVIVORS OF THE MUTANT DRAW
# Sign-off's mutants run the top-level testbench, which is locked. Mutants 4,
# 32 and 98 of its draw on release 1.3's RTL survive it but change a unit's
# ports, so each unit's bench must fail a copy that carries the mutant, from
# the zero start. Mutant 1 changes nothing and is answered in the
# verification notes.
# $(call unit_mutant,NUMBER,BENCH,FILE,SED SCRIPT,WHAT) adds unit-mutant-NUMBER.
define unit_mutant
.PHONY: unit-mutant-$(1)
unit-mutant-$(1):
	@mkdir -p $(UNIT_BUILD)/mutant$(1)
	sed -e '$(4)' $(3) > $(UNIT_BUILD)/mutant$(1)/$(notdir $(3))
	@! cmp -s $(3) $(UNIT_BUILD)/mutant$(1)/$(notdir $(3)) || { echo "mutant $(1): the copy is unchanged"; exit 1; }
	@if $$(call simulate,$(subst $(3),$(UNIT_BUILD)/mutant$(1)/$(notdir $(3)),$(unit_sources_$(2))),$(unit_top_$(2)), \
	        -Itests/cases $(unit_arguments_$(2)) $$(call simulate_start,zero,$(unit_units_$(2))),1, \
	        $(UNIT_BUILD)/mutant$(1)/bench.log) \
	    && [ "$$$$($$(call unit_judge,$(UNIT_BUILD)/mutant$(1)/bench.log,0))" = pass ]; then \
	    echo "mutant $(1): the $(2) bench passed $(5)"; exit 1; fi
	@echo "mutant $(1): $$$$(grep -m 1 'BENCH FAIL' $(UNIT_BUILD)/mutant$(1)/bench.log || echo 'the run failed without a BENCH FAIL line')"
	@grep -q 'BENCH FAIL' $(UNIT_BUILD)/mutant$(1)/bench.log || exit 1
	@echo "mutant $(1): the $(2) bench failed $(5), as it must"
endef
$(eval $(call unit_mutant,4,bit_sampler_tb,rtl/bit_sampler.sv, \
    s/idle        <= waiting_next \&\& !cells_valid_next;/idle        <= 1'"'"'b1;/,a sampler whose idle is stuck at 1))
$(eval $(call unit_mutant,32,peak_finder_tb,rtl/peak_finder.sv, \
    s/4'"'"'b0001 << (up_bank + 2'"'"'d3)/4'"'"'b0000 << (up_bank + 2'"'"'d3)/,a peak finder with no spare bank))
$(eval $(call unit_mutant,98,window_decoder_tb,rtl/window_decoder.sv, \
    /decode_count <= cells_count;/{n;s/^    end$$$$/    end else begin decode_ok <= 1'"'"'b1; end/},a decoder whose decode_ok loads 1 without a result))
$(eval $(call unit_mutant,28,lattice_fitter_tb,rtl/lattice_indexer.sv, \
    s/assign newer_parity = anchor_polarity ^ indexed_i\[k\]\[0\] ^ indexed_j\[k\]\[0\];/assign newer_parity = anchor_polarity ^ indexed_i[k][0] ^ (indexed_j[k][0] | (k == 13));/, \
    an indexer whose entry 13 of the newer half takes an odd j))

# Mutants 24 and 25 hold the port-1 select of a map bank and of a log bank on,
# and sign-off's prover could not model the block to try them. The port's
# clock runs only in the cycles that select it, so the hold can change no
# read. The bench runs each bank beside a copy that carries the mutant, on
# the same random accesses, and requires equal read data in every cycle.
# $(call bank_copies,FOLDER,BIT) writes both banks' copies with port 1's
# select held at BIT.
BANK_SELECT_BUILD := $(UNIT_BUILD)/bank_select
bank_copies = mkdir -p $(1) && \
    sed -e 's/^module map_bank (/module map_bank_copy (/' \
        -e 's/assign port1_select_n     = ~port1_enable;/assign port1_select_n     = 1\x27b$(2);/' rtl/map_bank.sv \
        > $(1)/map_bank_copy.sv && \
    sed -e 's/^module log_bank (/module log_bank_copy (/' \
        -e 's/assign port1_select_n     = ~port1_enable;/assign port1_select_n     = 1\x27b$(2);/' rtl/log_bank.sv \
        > $(1)/log_bank_copy.sv && \
    grep -q 'port1_select_n     = 1.b$(2);' $(1)/map_bank_copy.sv && grep -q 'port1_select_n     = 1.b$(2);' $(1)/log_bank_copy.sv
bank_select_sources = rtl/clock_gate.sv rtl/map_bank.sv rtl/log_bank.sv $(1)/map_bank_copy.sv $(1)/log_bank_copy.sv \
    tests/unit/bank_select/bank_select_tb.sv

.PHONY: bank-select-mutants bank-select-mutants-case
bank-select-mutants:
	@$(call bank_copies,$(BANK_SELECT_BUILD)/held_on,0) || { echo "the copies carry no mutant"; exit 1; }
	@$(call simulate,$(call bank_select_sources,$(BANK_SELECT_BUILD)/held_on),bank_select_tb,+seed=1,1, \
	    $(BANK_SELECT_BUILD)/held_on/bench.log); \
	    verdict=$$($(call unit_judge,$(BANK_SELECT_BUILD)/held_on/bench.log,$$?)); \
	    grep -h -m 1 -E 'bank_select_tb:|BENCH FAIL' $(BANK_SELECT_BUILD)/held_on/bench.log; \
	    [ "$$verdict" = pass ] || { echo "a bank with port 1 selected in every cycle read otherwise"; exit 1; }
	@echo "mutants 24 and 25: every read equal, as the gated port clock requires"

# A copy whose port 1 is never selected reads nothing, which the bench must see.
bank-select-mutants-case:
	@$(call bank_copies,$(BANK_SELECT_BUILD)/held_off,1) || { echo "the copies carry no change"; exit 1; }
	@if $(call simulate,$(call bank_select_sources,$(BANK_SELECT_BUILD)/held_off),bank_select_tb,+seed=1,1, \
	        $(BANK_SELECT_BUILD)/held_off/bench.log) \
	    && [ "$$($(call unit_judge,$(BANK_SELECT_BUILD)/held_off/bench.log,0))" = pass ]; then \
	    echo "the bench passed banks whose port 1 is never selected"; exit 1; fi
	@grep -h -m 1 'BENCH FAIL' $(BANK_SELECT_BUILD)/held_off/bench.log
	@echo "the bench failed banks whose port 1 is never selected, as it must"

.PHONY: unit-mutants
unit-mutants: unit-mutant-4 unit-mutant-28 unit-mutant-32 unit-mutant-98 bank-select-mutants bank-select-mutants-case

# LINT
# The whole RTL, with the lint rules that the simulator takes.
lint:
	@mkdir -p $(UNIT_BUILD)
	@$(call lint,$(RTL_FILES),$(CHECK_TOP),$(UNIT_BUILD)/lint.log); \
	status=$$?; $(call lint_findings,$(UNIT_BUILD)/lint.log); \
	[ $$status -eq 0 ] && echo "LINT PASS" || { echo "LINT FAIL"; exit 1; }

# A copy of the RTL whose position output adds a 5-bit one to its 4-bit
# iteration count must fail.
lint-case:
	@mkdir -p $(UNIT_BUILD)/case
	sed "s/iteration <= iteration + 4'd1;/iteration <= iteration + 5'd1;/" rtl/position_output.sv \
	    > $(UNIT_BUILD)/case/position_output_lint.sv
	@! cmp -s rtl/position_output.sv $(UNIT_BUILD)/case/position_output_lint.sv || { echo "the copy is unchanged"; exit 1; }
	@if $(call lint,$(filter-out rtl/position_output.sv,$(RTL_FILES)) $(UNIT_BUILD)/case/position_output_lint.sv, \
	        $(CHECK_TOP),$(UNIT_BUILD)/case/lint.log); then \
	    echo "the lint passed an assignment that cuts a width"; exit 1; fi
	@grep -i 'width' $(UNIT_BUILD)/case/lint.log
	@echo "the lint failed the changed copy, as it must"

# FRAME PERIOD
# Dense frames as a saturated stream, at ORIENTATIONS 8 and 4. The generator
# writes each frame, its map entries, its corners and its settings to the
# build folder from the model. The block bench streams the frames through the
# whole block. The hand-over bench runs the peak finder, the corner queue and
# the lattice fitter alone on the maps, at the pace that the block's sweep
# gives, so it also takes maps that no frame of single pixels can give; with
# +alone it offers the fitter every corner at once, which gives the fitter's
# own cost. A run passes when every frame gives the model's corner count and
# no two position words or frame starts lie more than PERIOD_LIMIT cycles
# apart.
PERIOD_BENCH := tests/unit/frame_period
PERIOD_BUILD := $(UNIT_BUILD)/frame_period
PERIOD_LIMIT ?= 5000
PERIOD_COUNTS := 8 4
PERIOD_BLOCK_SOURCES = $(RTL_FILES) $(PERIOD_BENCH)/frame_period_tb.sv
PERIOD_HANDOVER_SOURCES := rtl/map_bank.sv rtl/clock_gate.sv rtl/signature_crc.sv rtl/peak_finder.sv \
    rtl/corner_queue.sv $(UNIT_FITTER_RTL) $(PERIOD_BENCH)/handover_tb.sv

# $(call period_run,KIND,SOURCES,TOP,RUN,ARGUMENTS) runs a variant such as
# k8/rows. The SRAM models print every access, so their lines leave the log.
define period_run
	@count=$(patsubst k%,%,$(notdir $(patsubst %/,%,$(dir $(4))))); \
	$(call simulate,$(2),$(3),-GORIENTATIONS=$$count +variant=$(PERIOD_BUILD)/$(4) +limit=$(PERIOD_LIMIT) $(5), \
	    1,$(PERIOD_BUILD)/$(4).$(1).log); \
	status=$$?; \
	sed -i -E '/ (Reading|Writing) /d' $(PERIOD_BUILD)/$(4).$(1).log; \
	verdict=$$($(call unit_judge,$(PERIOD_BUILD)/$(4).$(1).log,$$status)); \
	echo "$$verdict $(4) $(1): $$(grep -h -E 'FIGURE' $(PERIOD_BUILD)/$(4).$(1).log | tr '\n' ' ')" > $@
endef

$(PERIOD_BUILD)/%.block.verdict: FORCE
	$(call period_run,block,$(PERIOD_BLOCK_SOURCES),frame_period_tb,$*,+trace)

$(PERIOD_BUILD)/%.handover.verdict: FORCE
	$(call period_run,handover,$(PERIOD_HANDOVER_SOURCES),handover_tb,$*,)

$(PERIOD_BUILD)/%.alone.verdict: FORCE
	$(call period_run,alone,$(PERIOD_HANDOVER_SOURCES),handover_tb,$*,+alone)

$(PERIOD_BUILD)/%.shallow.verdict: FORCE
	$(call period_run,shallow,$(PERIOD_HANDOVER_SOURCES),handover_tb,$*,-GQUEUE_DEPTH=1)

# $(call period_list,FILE,KIND) names the runs of a list that the generator wrote.
period_list = $$(for count in $(PERIOD_COUNTS); do sed "s|^\(.*\)$$|k$$count/\1.$(2)|" \
    $(PERIOD_BUILD)/k$$count/$(1); done | tr '\n' ' ')

# $(call period_summary,FOLDER) collects the verdicts of the runs that
# FOLDER/runs.txt names into FOLDER/summary.txt, and fails unless every run
# passed.
period_summary = for run in $$(cat $(1)/runs.txt); do \
	    test -f $(PERIOD_BUILD)/$$run.verdict || echo "FAIL $$run: no verdict"; \
	    cat $(PERIOD_BUILD)/$$run.verdict 2>/dev/null; \
	done > $(1)/summary.txt; \
	cat $(1)/summary.txt; \
	echo "$$(grep -c '^pass' $(1)/summary.txt) passed, $$(grep -c '^FAIL' $(1)/summary.txt) failed"; \
	! grep -q '^FAIL' $(1)/summary.txt && grep -q '^pass' $(1)/summary.txt

.PHONY: frame-period frame-period-runs frame-period-case
frame-period-runs: $(addprefix $(PERIOD_BUILD)/,$(addsuffix .verdict,$(PERIOD_RUNS)))

frame-period:
	@rm -rf $(PERIOD_BUILD)
	@for count in $(PERIOD_COUNTS); do \
	    python3 $(PERIOD_BENCH)/make_frame_period.py --orientations $$count --output $(PERIOD_BUILD)/k$$count \
	        > /dev/null || exit 1; \
	done
	@echo "$(call period_list,frames.txt,block) $(call period_list,maps.txt,handover) \
	    $(call period_list,maps.txt,alone)" > $(PERIOD_BUILD)/runs.txt
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) frame-period-runs PERIOD_RUNS="$$(cat $(PERIOD_BUILD)/runs.txt)"
	@$(call period_summary,$(PERIOD_BUILD))

# The rows frame at ORIENTATIONS 8 takes 3,986 cycles a frame, so a limit of
# 3,900 must fail both benches. With a queue of one corner the frame
# pixels_seed1 takes 4,891 cycles, above its bound, which the hand-over bench
# must find.
frame-period-case:
	@rm -rf $(PERIOD_BUILD)/case
	@python3 $(PERIOD_BENCH)/make_frame_period.py --orientations 8 --output $(PERIOD_BUILD)/case/k8 --only rows \
	    > /dev/null
	@$(MAKE) --no-print-directory $(PERIOD_BUILD)/case/k8/rows.block.verdict \
	    $(PERIOD_BUILD)/case/k8/rows.handover.verdict PERIOD_LIMIT=3900
	@cat $(PERIOD_BUILD)/case/k8/rows.*.verdict
	@if grep -q '^pass' $(PERIOD_BUILD)/case/k8/rows.*.verdict; then \
	    echo "a bench passed a period above its limit"; exit 1; fi
	@grep -h -m 1 'BENCH FAIL' $(PERIOD_BUILD)/case/k8/rows.*.log
	@echo "both benches failed the period above their limit, as they must"
	@python3 $(PERIOD_BENCH)/make_frame_period.py --orientations 8 --output $(PERIOD_BUILD)/case/k8 \
	    --only pixels_seed1 > /dev/null
	@$(MAKE) --no-print-directory $(PERIOD_BUILD)/case/k8/pixels_seed1.shallow.verdict
	@cat $(PERIOD_BUILD)/case/k8/pixels_seed1.shallow.verdict
	@grep -q 'above the bound' $(PERIOD_BUILD)/case/k8/pixels_seed1.shallow.log || { \
	    echo "the hand-over bench kept a queue of one corner within the bound"; exit 1; }
	@grep -h -m 1 'above the bound' $(PERIOD_BUILD)/case/k8/pixels_seed1.shallow.log
	@echo "the hand-over bench failed the bound with a queue of one corner, as it must"

# NOISE FRAMES
# Frames of the operating-range plans with pixel noise, streamed through the
# whole block at ORIENTATIONS 8 and 4; every position word must equal the
# model's.
WORDS_BUILD := $(PERIOD_BUILD)/words

$(PERIOD_BUILD)/%.words.verdict: FORCE
	$(call period_run,words,$(PERIOD_BLOCK_SOURCES),frame_period_tb,$*,+words)

.PHONY: frame-words frame-words-runs frame-words-case
frame-words-runs: $(addprefix $(PERIOD_BUILD)/,$(addsuffix .verdict,$(WORDS_RUNS)))

frame-words:
	@rm -rf $(WORDS_BUILD)
	@for count in $(PERIOD_COUNTS); do \
	    python3 $(PERIOD_BENCH)/make_noise_frames.py --orientations $$count --output $(WORDS_BUILD)/k$$count \
	        > /dev/null || exit 1; \
	done
	@for count in $(PERIOD_COUNTS); do sed "s|^|words/k$$count/|; s|$$|.words|" $(WORDS_BUILD)/k$$count/frames.txt; \
	    done | tr '\n' ' ' > $(WORDS_BUILD)/runs.txt
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) frame-words-runs WORDS_RUNS="$$(cat $(WORDS_BUILD)/runs.txt)"
	@$(call period_summary,$(WORDS_BUILD))

# One frame's expected word with bit 0 flipped must fail the bench.
frame-words-case:
	@rm -rf $(WORDS_BUILD)/case
	@python3 $(PERIOD_BENCH)/make_noise_frames.py --orientations 8 --output $(WORDS_BUILD)/case/k8 \
	    --corrupt confirm_21_5 > /dev/null
	@$(MAKE) --no-print-directory $(WORDS_BUILD)/case/k8/confirm_21_5.words.verdict
	@cat $(WORDS_BUILD)/case/k8/confirm_21_5.words.verdict
	@if grep -q '^pass' $(WORDS_BUILD)/case/k8/confirm_21_5.words.verdict; then \
	    echo "the bench passed a word that differs from the expected one"; exit 1; fi
	@grep -h -m 1 'position word' $(WORDS_BUILD)/case/k8/confirm_21_5.words.log
	@echo "the bench failed the changed word, as it must"

mutant_default_goal := $(.DEFAULT_GOAL)
include tools/mutants.mk

# MUTANT PROOFS
# NAME.sed changes a copy of the RTL, and NAME.assume, where it exists,
# changes both copies alike to state what the proof takes from the rest of
# the block. The modules of mutant_boxes_NAME stay black boxes in both
# copies. MUTANT_FORMULATION=block compares the whole block instead.
MUTANT_BUILD := build/mutants
MUTANT_THREADS := 4
MUTANT_BUDGET ?= 1200
MUTANT_FORMULATION ?= unit
MUTANT_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
MUTANT_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANT_RESETS := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
    print(" ".join("%s=%d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d.get("more_resets", [])))')
MUTANT_LIBRARIES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(sort $(wildcard $(MUTANT_BUILD)/macros/*.lib))

# The core reset follows rst_n through a synchronizer, a stretch and an entry
# delay, about six clk cycles, so twelve rounds hold it for six more.
MUTANT_RESET_ROUNDS := 12

MUTANT_PROOFS := bit_sampler_idle frame_bank_port1_pending window_decoder_decode_ok peak_finder_spare_bank

# UNITS
# Back end: the fitter, sampler, decoder and output with frame control,
# whose busy flag reads every unit's idle.
mutant_boxes_bit_sampler_idle := pixel_ingest correlator peak_finder log_table_builder axi_lite_slave \
    control_registers frame_bank map_bank log_bank
# Correlator and frame banks.
mutant_boxes_frame_bank_port1_pending := pixel_ingest frame_control peak_finder lattice_fitter bit_sampler \
    log_table_builder window_decoder position_output axi_lite_slave control_registers map_bank log_bank
# Window decoder and position output.
mutant_boxes_window_decoder_decode_ok := pixel_ingest frame_control correlator peak_finder lattice_fitter \
    bit_sampler log_table_builder axi_lite_slave control_registers frame_bank map_bank log_bank
# Peak finder and map banks.
mutant_boxes_peak_finder_spare_bank := pixel_ingest frame_control correlator lattice_fitter bit_sampler \
    log_table_builder window_decoder position_output axi_lite_slave control_registers frame_bank log_bank
# A patch whose change the frame banks show.
mutant_boxes_bit_sampler_read := $(mutant_boxes_bit_sampler_idle)

mutant_boxes = $(if $(filter block,$(MUTANT_FORMULATION)),,$(mutant_boxes_$(1)))
mutant_assumptions = $(if $(filter block,$(MUTANT_FORMULATION)),,$(wildcard tests/mutants/$(1).assume))

mutant_report = $(MUTANT_BUILD)/$(MUTANT_FORMULATION)/$(1)/report.txt

.PHONY: mutant-proofs mutant-proofs-case mutant-force
mutant-force:
.PRECIOUS: $(MUTANT_BUILD)/$(MUTANT_FORMULATION)/%/report.txt

$(MUTANT_BUILD)/macros/views.done: flow/macro_views.tcl
	tclsh flow/macro_views.tcl $(@D)
	@touch $@

# One proof, run anew each time. Its report ends on MUTANT PROOF PASS, or on
# FAIL with the mutant not equivalent, undecided, or not run to a verdict.
$(MUTANT_BUILD)/$(MUTANT_FORMULATION)/%/report.txt: mutant-force $(MUTANT_BUILD)/macros/views.done
	@folder=$(@D); \
	proof=$$(realpath -m $$folder/proof); \
	rm -rf $$folder; mkdir -p $$folder; \
	fail() { echo "MUTANT PROOF FAIL $*: $$1" >> $@; }; \
	echo "$* ($(MUTANT_FORMULATION)): boxes $(or $(call mutant_boxes,$*),none), assumptions $(or $(call mutant_assumptions,$*),none)"; \
	if [ ! -f tests/mutants/$*.sed ]; then fail "no patch tests/mutants/$*.sed"; exit 0; fi; \
	python3 scripts/mutant_apply.py $(addprefix --rules ,$(call mutant_assumptions,$*)) --output $$folder/rtl \
	    $(MUTANT_SOURCES) > $$folder/rtl.log 2>&1 \
	    && python3 scripts/mutant_apply.py $(addprefix --rules ,$(call mutant_assumptions,$*)) --rules tests/mutants/$*.sed \
	    --output $$folder/mutant $(MUTANT_SOURCES) > $$folder/mutant.log 2>&1 \
	    || { cat $$folder/rtl.log $$folder/mutant.log; fail "a rule did not apply"; exit 0; }; \
	sed 's/^/    /' $$folder/mutant.log; \
	$(call mutant_synthesize,$$folder/mutant.v,$(MUTANT_TOP),$(MUTANT_LIBRARIES),$(call mutant_boxes,$*),$$(cat $$folder/mutant/files.txt),$(MUTANT_THREADS),$$folder/synthesis.log) \
	    || { tail -20 $$folder/synthesis.log; fail "the mutant was not synthesized"; exit 0; }; \
	python3 scripts/equiv_prepare.py --template $(EQUIV_JOB) --netlist $$folder/mutant.v --folder $$proof \
	    $(addprefix --library ,$(MUTANT_LIBRARIES)) --remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
	    --threads $(MUTANT_THREADS) --budget $(MUTANT_BUDGET) > $$folder/job.log 2>&1 \
	    && $(call mutant_job,$$proof/job.yaml,$(MUTANT_RESETS),$(MUTANT_RESET_ROUNDS)) \
	    || { cat $$folder/job.log; fail "no job"; exit 0; }; \
	start=$$(date +%s); \
	$(call mutant_reference,$$proof/inputs/reference.v,$(MUTANT_TOP),$(addprefix $$proof/inputs/,$(notdir $(MUTANT_LIBRARIES))),$(call mutant_boxes,$*),$$(cat $$folder/rtl/files.txt),scan_out,$(MUTANT_THREADS),$$proof/reference.log) \
	    || { tail -20 $$proof/reference.log; fail "the RTL reference was not written"; exit 0; }; \
	$(call equivalence,$$proof,$$proof/proof.log); \
	status=$$?; \
	python3 scripts/mutant_report.py $$proof --name $* --status $$status --seconds $$(( $$(date +%s) - start )) > $@ \
	    || grep -q '^MUTANT PROOF FAIL' $@ || fail "no report"; \
	sed '$$d; s/^/    /' $@

mutant-proof-%: $(call mutant_report,%)
	@tail -n 1 $<
	@grep -q '^MUTANT PROOF PASS' $<

# Every proof runs. A failed one is a listed miss where signoff/pending has
# the key mutant-proof-NAME.
mutant-proofs: $(foreach name,$(MUTANT_PROOFS),$(call mutant_report,$(name)))
	@failed=""; \
	for name in $(MUTANT_PROOFS); do \
	    report=$(call mutant_report,$$name); \
	    tail -n 1 $$report; \
	    if grep -q '^MUTANT PROOF PASS' $$report; then :; \
	    elif grep -q "^mutant-proof-$$name[[:space:]]" signoff/pending 2>/dev/null; then \
	        echo "    listed in signoff/pending"; \
	    else failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT PROOFS FAIL:$$failed"; exit 1; fi; \
	echo "MUTANT PROOFS PASS"

# A sampler output stuck at 1 reaches the frame banks' pins in the first cycle
# after the reset, so its proof must end not equivalent, not on a pass or an
# undecided search.
mutant-proofs-case: $(call mutant_report,bit_sampler_read)
	@tail -n 1 $<
	@grep -q '^MUTANT PROOF FAIL bit_sampler_read: not equivalent' $< \
	    || { echo "the proof did not find the mutant that the frame banks show"; exit 1; }
	@echo "the proof found the mutant not equivalent, as it must"

.DEFAULT_GOAL := $(mutant_default_goal)

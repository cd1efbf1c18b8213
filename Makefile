include tools/tools.mk

FLOW_BUILD := build/flow
FLOW_THREADS ?= 8
SYNTH_THREADS ?= 4
export FLOW_BUILD FLOW_THREADS SYNTH_THREADS

.PHONY: all synth floorplan place check-floorplan check-floorplan-case early clean FORCE
all: place

# SOURCES
RTL_FILES := $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv 2>/dev/null; fi)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl $(wildcard flow/settings/*.tcl)

# CONTENT HASHES
# A stage is redone when the hash of its inputs changes, so results that build/
# kept from another checkout are never taken for current ones. A hash file is
# rewritten only when its content differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tool versions and the kit's views count as inputs of every stage.
KIT_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib) \
    $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef) \
    $(addprefix $(FLOW_HOME)/platforms/sky130hd/, \
        lef/sky130_fd_sc_hd.tlef lef/sky130_fd_sc_hd_merged.lef setRC.tcl make_tracks.tcl)

$(FLOW_BUILD)/tools.txt: FORCE
	@mkdir -p $(@D)
	@{ ($(tool_versions)) 2>&1 | sed '/^generated-by/d'; sha256sum $(KIT_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# MACRO VIEWS
$(FLOW_BUILD)/macros.hash: FORCE $(FLOW_BUILD)/tools.txt
	$(call hash_inputs,flow/macro_views.tcl $(FLOW_BUILD)/tools.txt)

$(FLOW_BUILD)/macros/views.done: $(FLOW_BUILD)/macros.hash
	tclsh flow/macro_views.tcl $(FLOW_BUILD)/macros
	@touch $@

# SYNTHESIS
SYNTH_NETLIST := $(FLOW_BUILD)/synth/position_decoder.v

$(FLOW_BUILD)/synth.hash: FORCE $(FLOW_BUILD)/tools.txt $(FLOW_BUILD)/macros.hash
	$(call hash_inputs,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(FLOW_BUILD)/tools.txt $(FLOW_BUILD)/macros.hash)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.hash $(FLOW_BUILD)/macros/views.done
	@mkdir -p $(FLOW_BUILD)/synth
	$(call synthesize,$(FLOW_BUILD)/synth,$(FLOW_BUILD)/macros,$(RTL_FILES),$(FLOW_BUILD)/synth/synth.log)

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage starts from the database of the one before it.
LAYOUT_STAGES := floorplan grid scan_swap place_initial scan_stitch place_global place_repair place_detail
previous_floorplan := synth
previous_grid := floorplan
previous_scan_swap := grid
previous_place_initial := scan_swap
previous_scan_stitch := place_initial
previous_place_global := scan_stitch
previous_place_repair := place_global
previous_place_detail := place_repair
previous_place_report := place_detail
result_synth := $(SYNTH_NETLIST)

define layout_stage
result_$(1) := $(FLOW_BUILD)/$(1).odb

$(FLOW_BUILD)/$(1).hash: FORCE $(FLOW_BUILD)/$(previous_$(1)).hash $(FLOW_BUILD)/tools.txt
	$$(call hash_inputs,flow/$(1).tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/$(previous_$(1)).hash $(FLOW_BUILD)/tools.txt)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash $$(result_$(previous_$(1))) $(FLOW_BUILD)/macros/views.done
	$$(call layout,flow/$(1).tcl,$(FLOW_BUILD)/$(1).log)
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

PLACED_DEF := $(FLOW_BUILD)/place_detail.def
$(PLACED_DEF): $(FLOW_BUILD)/place_detail.odb flow/place_export.tcl
	$(call layout,flow/place_export.tcl,$(FLOW_BUILD)/place_export.log)

$(FLOW_BUILD)/place_report.hash: FORCE $(FLOW_BUILD)/place_detail.hash $(FLOW_BUILD)/tools.txt
	$(call hash_inputs,flow/place_report.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/place_detail.hash $(FLOW_BUILD)/tools.txt)

$(FLOW_BUILD)/place_report.txt: $(FLOW_BUILD)/place_report.hash $(FLOW_BUILD)/place_detail.odb
	$(call layout,flow/place_report.tcl,$(FLOW_BUILD)/place_report.log)

floorplan: $(FLOW_BUILD)/grid.odb
place: $(FLOW_BUILD)/place_report.txt $(PLACED_DEF)

# CHECKS
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(call layout,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan.log); \
	    status=$$?; grep -E '^(FAIL|note)|CHECK' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The bad settings must fail the check on the same placed design.
check-floorplan-case: $(PLACED_DEF)
	@if CHECK_DEF=$(PLACED_DEF) CHECK_EXTRA=tests/cases/floorplan/bad_settings.tcl \
	        $(call layout,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan_case.log); then \
	    echo "the floorplan check passed bad settings"; exit 1; fi
	@grep -q '^FAIL signal layers' $(FLOW_BUILD)/check_floorplan_case.log
	@grep -q '^FAIL die setting' $(FLOW_BUILD)/check_floorplan_case.log
	@echo "the floorplan check failed the bad settings, as it must"

early: $(PLACED_DEF)
	signoff run signoff/position_decoder.toml --early $(PLACED_DEF) --out $(FLOW_BUILD)/early

clean:
	rm -rf $(FLOW_BUILD)

# MODEL, BENCHES AND CI
MODEL_BUILD := build/model
CASE_FILES := $(wildcard tests/cases/*.hex) tests/cases/cases.svh tests/cases/README.rst

.PHONY: model model-test cases cases-check unit function ci
model: model-test cases-check

model-test:
	cd model && python3 -m unittest

cases:
	python3 model/make_cases.py

# The committed cases must be what the model writes today.
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	python3 model/make_cases.py --output $(MODEL_BUILD)/cases --report $(MODEL_BUILD)/cases_check_report.txt
	for file in $(notdir $(CASE_FILES)); do cmp tests/cases/$$file $(MODEL_BUILD)/cases/$$file || exit 1; done

unit:
	for bench in tests/unit/*/run.sh; do sh $$bench || exit 1; done

function:
	signoff run signoff/position_decoder.toml --only lock,design,bench --out build/signoff/function

CI_TARGETS ?= model-test cases-check unit function place check-floorplan check-floorplan-case early
ci:
	scripts/run_checks.sh $(CI_TARGETS)

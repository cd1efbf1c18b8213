include tools/tools.mk
include eco/eco.mk
include tests/unit/unit.mk

FLOW_BUILD := build/flow
FLOW_THREADS ?= 4
SYNTH_THREADS ?= 4
export FLOW_BUILD FLOW_THREADS SYNTH_THREADS

.PHONY: all synth floorplan place cts route final gds picture check-floorplan check-floorplan-case early clean FORCE
all: place
.DEFAULT_GOAL := all

# SOURCES
RTL_FILES := $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv 2>/dev/null; fi)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/settings/floorplan.tcl $(LAYOUT_OPTIONS)

# CONTENT HASHES
# A stage is redone when the hash of its inputs changes, so results that build/
# kept from another checkout are never taken for current ones. A hash file is
# rewritten only when its content differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Tool versions and the kit's views count as inputs of every stage.
KIT_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib) \
    $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef) \
    $(addprefix $(FLOW_HOME)/platforms/sky130hd/, \
        lef/sky130_fd_sc_hd.tlef lef/sky130_fd_sc_hd_merged.lef setRC.tcl make_tracks.tcl)

$(FLOW_BUILD)/tools.txt: FORCE
	@mkdir -p $(@D)
	@{ ($(tool_versions)) 2>&1 | sed '/^generated-by/d'; sha256sum $(KIT_FILES); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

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
# Each stage starts from the database of the one before it, and reads its own
# settings beside the floorplan's.
LAYOUT_STAGES := floorplan grid scan_swap place_initial scan_stitch place_global spares place_repair place_detail \
    cts route route_detail
previous_floorplan := synth
previous_grid := floorplan
previous_scan_swap := grid
previous_place_initial := scan_swap
previous_scan_stitch := place_initial
previous_place_global := scan_stitch
previous_spares := place_global
previous_place_repair := spares
previous_place_detail := place_repair
previous_place_report := place_detail
previous_cts := place_detail
previous_route := cts
previous_route_detail := route
previous_final := route_detail
result_synth := $(SYNTH_NETLIST)

settings_grid := grid
settings_scan_swap := scan
settings_scan_stitch := scan
settings_place_initial := place
settings_place_global := place
settings_spares := place scan spares
settings_place_repair := place
settings_place_detail := place
settings_place_report := place
settings_cts := place cts
settings_route := place cts route
settings_route_detail := place cts route
settings_final := route

# From the clock tree on, the stages also read the fast corner's Liberty.
FAST_LIBRARY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
kit_cts := $(FAST_LIBRARY)
kit_route := $(FAST_LIBRARY)
kit_route_detail := $(FAST_LIBRARY)
kit_final := $(FAST_LIBRARY) $(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre)

# Scripts that a stage sources beside common.tcl and its settings.
sources_spares := flow/chains.tcl
sources_route := flow/reroute.tcl
sources_route_detail := flow/reroute.tcl

stage_inputs = flow/$(1).tcl $(FLOW_COMMON) $(addprefix flow/settings/,$(addsuffix .tcl,$(settings_$(1)))) \
    $(sources_$(1)) $(kit_$(1)) $(SDC_FILES) $(FLOW_BUILD)/$(previous_$(1)).hash $(FLOW_BUILD)/tools.txt

define layout_stage
result_$(1) := $(FLOW_BUILD)/$(1).odb

$(FLOW_BUILD)/$(1).hash: FORCE $(FLOW_BUILD)/$(previous_$(1)).hash $(FLOW_BUILD)/tools.txt
	$$(call hash_inputs,$$(call stage_inputs,$(1)))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash $$(result_$(previous_$(1))) $(FLOW_BUILD)/macros/views.done
	$$(call layout,flow/$(1).tcl,$(FLOW_BUILD)/$(1).log)
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

PLACED_DEF := $(FLOW_BUILD)/place_detail.def
$(PLACED_DEF): $(FLOW_BUILD)/place_detail.odb flow/place_export.tcl
	$(call layout,flow/place_export.tcl,$(FLOW_BUILD)/place_export.log)

$(FLOW_BUILD)/place_report.hash: FORCE $(FLOW_BUILD)/place_detail.hash $(FLOW_BUILD)/tools.txt
	$(call hash_inputs,$(call stage_inputs,place_report))

$(FLOW_BUILD)/place_report.txt: $(FLOW_BUILD)/place_report.hash $(FLOW_BUILD)/place_detail.odb
	$(call layout,flow/place_report.tcl,$(FLOW_BUILD)/place_report.log)

# FINAL VIEWS
# The final stage times the routed layout at both corners on extracted wires
# and writes the database, the DEF and the netlist.
FINAL_DEF := $(FLOW_BUILD)/final.def
FINAL_NETLIST := $(FLOW_BUILD)/final.v

$(FLOW_BUILD)/final.hash: FORCE $(FLOW_BUILD)/route_detail.hash $(FLOW_BUILD)/tools.txt
	$(call hash_inputs,$(call stage_inputs,final))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash $(FLOW_BUILD)/route_detail.odb
	$(call layout,flow/final.tcl,$(FLOW_BUILD)/final.log)

$(FINAL_DEF) $(FINAL_NETLIST): $(FLOW_BUILD)/final.odb
	@test -f $@ || { echo "$@ is missing after the final stage"; exit 1; }

# GDS AND PICTURE
# KLayout merges the cells' and the SRAMs' layouts into the routed DEF, and
# draws the picture for the README.
KLAYOUT := klayout
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/, \
    sky130_sram_1kbyte_1rw1r_32x256_8.gds sky130_sram_2kbyte_1rw1r_32x512_8.gds)
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
FINAL_GDS := $(FLOW_BUILD)/final.gds
PICTURE := runs/layout.png
PICTURE_WIDTH := 800
# $(call gds_merge,DEF,GDS,LOG)
gds_merge = $(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(1) -rd output=$(2) \
    -rd tech_lef=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    -rd cell_lef=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    -rd macro_lefs="$(wildcard $(FLOW_BUILD)/macros/*.lef)" \
    -rd layouts="$(CELL_GDS) $(SRAM_GDS)" > $(3) 2>&1
# $(call draw,GDS,PNG,LOG[,DEF whose spare groups are marked])
draw = $(KLAYOUT) -zz -r flow/picture.py -rd gds=$(1) -rd output=$(2) -rd layers=$(LAYER_PROPERTIES) \
    -rd width=$(PICTURE_WIDTH) $(if $(4),-rd def=$(4)) > $(3) 2>&1

$(FLOW_BUILD)/gds.hash: FORCE $(FLOW_BUILD)/final.hash
	$(call hash_inputs,flow/gds_merge.py $(CELL_GDS) $(SRAM_GDS) $(FLOW_BUILD)/final.hash)

$(FINAL_GDS): $(FLOW_BUILD)/gds.hash $(FINAL_DEF)
	$(call gds_merge,$(FINAL_DEF),$@.tmp,$(FLOW_BUILD)/gds.log) && mv $@.tmp $@

$(FLOW_BUILD)/picture.hash: FORCE $(FLOW_BUILD)/gds.hash
	$(call hash_inputs,flow/picture.py $(LAYER_PROPERTIES) $(FLOW_BUILD)/gds.hash)

$(PICTURE): $(FLOW_BUILD)/picture.hash $(FINAL_GDS)
	$(call draw,$(FINAL_GDS),$(FLOW_BUILD)/layout.png,$(FLOW_BUILD)/picture.log,$(FINAL_DEF))
	cp $(FLOW_BUILD)/layout.png $@

floorplan: $(FLOW_BUILD)/grid.odb
place: $(FLOW_BUILD)/place_report.txt $(PLACED_DEF)
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
final: $(FINAL_DEF) $(FINAL_NETLIST)
gds: $(FINAL_GDS)
picture: $(PICTURE)

# HAND-OFF VIEWS
# The views for the chip top are built from the routed results in build/flow,
# which they only read. Their stages hash those results instead of naming
# them as prerequisites, so that making the views never reruns a flow stage.
VIEWS_BUILD ?= build/views/base
VIEWS_THREADS := 4
VIEWS_CORNERS := slow typical fast
VIEWS_OPEN := flow/views_open.tcl
VIEWS_KIT_FILES := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__, \
        ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib) \
    $(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
    $(addprefix $(FLOW_HOME)/platforms/sky130hd/, lef/sky130_fd_sc_hd.tlef lef/sky130_fd_sc_hd_merged.lef setRC.tcl)
VIEWS_ENVIRONMENT := VIEWS_ROUTED=$(FLOW_BUILD) VIEWS_MACROS=$(FLOW_BUILD)/macros VIEWS_BUILD=$(VIEWS_BUILD) \
    VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS := $(addprefix $(VIEWS_BUILD)/position_decoder, .gds .lef .v _func.sdc _scan.sdc \
    $(addsuffix .lib,$(addprefix _,$(VIEWS_CORNERS))) $(addsuffix .spef,$(addprefix _,$(VIEWS_CORNERS))))

.PHONY: views views-check

$(VIEWS_BUILD)/tools.txt: FORCE
	@mkdir -p $(@D)
	@{ ($(tool_versions)) 2>&1 | sed '/^generated-by/d'; sha256sum $(VIEWS_KIT_FILES); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(VIEWS_BUILD)/database.hash: FORCE
	$(call hash_inputs,$(FLOW_BUILD)/final.odb $(wildcard $(FLOW_BUILD)/macros/*.lef $(FLOW_BUILD)/macros/*.lib))

# SDC
# Each mode's constraints with the block's part inlined and without the
# driving cells.
$(VIEWS_BUILD)/sdc.hash: FORCE
	$(call hash_inputs,flow/views_sdc.tcl $(SDC_FILES))

$(VIEWS_BUILD)/position_decoder_func.sdc $(VIEWS_BUILD)/position_decoder_scan.sdc &: $(VIEWS_BUILD)/sdc.hash
	tclsh flow/views_sdc.tcl constraints/func.sdc $(VIEWS_BUILD)/position_decoder_func.sdc
	tclsh flow/views_sdc.tcl constraints/scan.sdc $(VIEWS_BUILD)/position_decoder_scan.sdc

# PARASITICS
$(VIEWS_BUILD)/spef.hash: FORCE $(VIEWS_BUILD)/database.hash $(VIEWS_BUILD)/tools.txt
	$(call hash_inputs,flow/views_spef.tcl $(VIEWS_OPEN) $(VIEWS_BUILD)/database.hash $(VIEWS_BUILD)/tools.txt)

$(addsuffix .spef,$(addprefix $(VIEWS_BUILD)/position_decoder_,$(VIEWS_CORNERS))) &: $(VIEWS_BUILD)/spef.hash
	$(VIEWS_ENVIRONMENT) $(call layout,flow/views_spef.tcl,$(VIEWS_BUILD)/spef.log)

# TIMING MODELS
# One session for each corner, so that no corner's delays reach another's
# model.
define views_model
$(VIEWS_BUILD)/model_$(1).hash: FORCE $(VIEWS_BUILD)/spef.hash $(VIEWS_BUILD)/sdc.hash
	$$(call hash_inputs,flow/views_model.tcl $(VIEWS_OPEN) $(VIEWS_BUILD)/spef.hash $(VIEWS_BUILD)/sdc.hash)

$(VIEWS_BUILD)/position_decoder_$(1).lib: $(VIEWS_BUILD)/model_$(1).hash $(VIEWS_BUILD)/position_decoder_$(1).spef \
        $(VIEWS_BUILD)/position_decoder_func.sdc
	VIEWS_CORNER=$(1) $(VIEWS_ENVIRONMENT) $$(call layout,flow/views_model.tcl,$(VIEWS_BUILD)/model_$(1).log)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# ABSTRACT
$(VIEWS_BUILD)/lef.hash: FORCE $(VIEWS_BUILD)/database.hash $(VIEWS_BUILD)/tools.txt
	$(call hash_inputs,flow/views_lef.tcl $(VIEWS_OPEN) $(VIEWS_BUILD)/database.hash $(VIEWS_BUILD)/tools.txt)

$(VIEWS_BUILD)/position_decoder.lef: $(VIEWS_BUILD)/lef.hash
	$(VIEWS_ENVIRONMENT) $(call layout,flow/views_lef.tcl,$(VIEWS_BUILD)/lef.log)

# GDS
# The merge has already drawn the pin shapes on the drawing datatype. The copy
# fails unless every pin shape is drawn.
$(VIEWS_BUILD)/gds.hash: FORCE
	$(call hash_inputs,flow/views_gds.py $(FINAL_GDS))

$(VIEWS_BUILD)/position_decoder.gds: $(VIEWS_BUILD)/gds.hash
	$(KLAYOUT) -zz -r flow/views_gds.py -rd gds=$(FINAL_GDS) -rd output=$@ -rd top=position_decoder \
	    > $(VIEWS_BUILD)/gds.log 2>&1 || { tail -5 $(VIEWS_BUILD)/gds.log; exit 1; }
	@grep '^views_gds' $(VIEWS_BUILD)/gds.log

# NETLIST
# The final netlist holds no fill, decap or tap cells and no supply pins.
$(VIEWS_BUILD)/netlist.hash: FORCE
	$(call hash_inputs,$(FINAL_NETLIST))

$(VIEWS_BUILD)/position_decoder.v: $(VIEWS_BUILD)/netlist.hash
	@if grep -q -E 'sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_' $(FINAL_NETLIST); then \
	    echo "$(FINAL_NETLIST) holds fill, decap or tap cells"; exit 1; fi
	@if grep -q -E '\.(VPWR|VGND|VPB|VNB|vccd1|vssd1)\(' $(FINAL_NETLIST); then \
	    echo "$(FINAL_NETLIST) has supply pins"; exit 1; fi
	cp $(FINAL_NETLIST) $@.tmp && mv $@.tmp $@

views: $(VIEWS)

# CHECKS OF THE VIEWS
# OpenROAD reads the abstract and each corner's model, compares their pins and
# times the models in a wrapper, then reads every SPEF back onto the netlist.
OPENROAD := openroad
# $(call views_check_run,SCRIPT,LOG)
views_check_run = $(VIEWS_ENVIRONMENT) $(OPENROAD) -no_init -exit $(1) > $(2) 2>&1; \
    status=$$?; grep -E '^(lef|pins|corner|model|spef|FAIL|VIEWS CHECK)' $(2); \
    [ $$status -eq 0 ] && grep -q '^VIEWS CHECK PASS' $(2) || { tail -5 $(2); exit 1; }

views-check: views
	@$(call views_check_run,flow/views_check.tcl,$(VIEWS_BUILD)/check.log)
	@$(foreach corner,$(VIEWS_CORNERS),VIEWS_CORNER=$(corner) \
	    $(call views_check_run,flow/views_check_spef.tcl,$(VIEWS_BUILD)/check_spef_$(corner).log);)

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

# The starting utilization of the placed design against the specification's.
utilization: check-floorplan
	@grep '^note utilization' $(FLOW_BUILD)/check_floorplan.log
	@! grep -q '^note utilization.* not met$$' $(FLOW_BUILD)/check_floorplan.log

EARLY_JOBS ?= 4
early: $(PLACED_DEF)
	signoff run signoff/position_decoder.toml --early $(PLACED_DEF) -j $(EARLY_JOBS) --out $(FLOW_BUILD)/early

clean:
	rm -rf $(FLOW_BUILD)

# MODEL, BENCHES AND CI
MODEL_BUILD := build/model
CASE_FILES := $(wildcard tests/cases/*.hex) tests/cases/cases.svh tests/cases/README.rst

.PHONY: model model-test cases cases-check cases-check-case unit function layout-check ci
model: model-test cases-check

model-test:
	cd model && python3 -m unittest

cases:
	python3 model/make_cases.py

# The committed cases must be what the model writes today.
# $(call compare_cases,COMMITTED_FOLDER)
compare_cases = for file in $(notdir $(CASE_FILES)); do cmp $(1)/$$file $(MODEL_BUILD)/cases/$$file || exit 1; done

$(MODEL_BUILD)/cases/cases.svh: FORCE
	rm -rf $(MODEL_BUILD)/cases
	python3 model/make_cases.py --output $(MODEL_BUILD)/cases --report $(MODEL_BUILD)/cases_check_report.txt

PERIOD_CASES := tests/cases/fitter_period
PERIOD_FILES := corners.hex indices.hex fits.hex frames.svh

$(MODEL_BUILD)/fitter_period/frames.svh: FORCE
	rm -rf $(MODEL_BUILD)/fitter_period
	python3 $(PERIOD_CASES)/make_fitter_period.py --output $(MODEL_BUILD)/fitter_period > /dev/null

cases-check: $(MODEL_BUILD)/cases/cases.svh $(MODEL_BUILD)/fitter_period/frames.svh
	$(call compare_cases,tests/cases)
	for file in $(PERIOD_FILES); do cmp $(PERIOD_CASES)/$$file $(MODEL_BUILD)/fitter_period/$$file || exit 1; done

# A copy with one expected word changed must fail the comparison.
cases-check-case: $(MODEL_BUILD)/cases/cases.svh
	rm -rf $(MODEL_BUILD)/cases_bad
	cp -r tests/cases $(MODEL_BUILD)/cases_bad
	sed -i '1s/^./f/' $(MODEL_BUILD)/cases_bad/expected.hex
	if ($(call compare_cases,$(MODEL_BUILD)/cases_bad)); then echo "the case check passed a changed file"; exit 1; fi
	echo "the case check failed the changed file, as it must"

function:
	signoff run signoff/position_decoder.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function

# Sign-off's own layout checks on the routed database: slack, routing, grid,
# macros, placement and constraints, each failing unless signoff/pending
# lists it.
layout-check: final gds
	signoff run signoff/position_decoder.toml --only slack,routing,grid,macros,placement,constrained,exceptions -j 8 --out build/signoff/layout

# The function checks run beside the layout flow; once the layout is built,
# sign-off's layout checks, the hand-off views and the project's scripts run
# side by side, each at its own thread count, so that CI keeps within the
# machine's cores (scripts/run_ci.sh).
CI_FUNCTION ?= model-test cases-check cases-check-case lint lint-case unit unit-case unit-gate-case unit-mutants \
    frame-period frame-period-case frame-words frame-words-case function
CI_LAYOUT ?= final gds
CI_SIGNOFF ?= layout-check
CI_VIEWS ?= views views-check
CI_SCRIPTS ?= check-floorplan check-floorplan-case early equiv scan-shift scan-shift-case reset-x reset-x-case \
    clock-report route-overflow utilization
ci:
	@CI_FUNCTION="$(CI_FUNCTION)" CI_LAYOUT="$(CI_LAYOUT)" CI_SIGNOFF="$(CI_SIGNOFF)" CI_VIEWS="$(CI_VIEWS)" \
	    CI_SCRIPTS="$(CI_SCRIPTS)" scripts/run_ci.sh

# SIGN-OFF
# Every level and revision to GDS, the whole sign-off on every configuration,
# then the project's own scripts, the hand-off views of both shipped
# revisions among them. It ends on each verdict and the scripts' count.
SIGNOFF_CONFIGS := $(filter-out %.limits.toml,$(wildcard signoff/*.toml))
SIGNOFF_BUILDS ?= final gds eco-sources eco1-synth eco2-synth eco3-synth eco1-gds eco2-gds eco3-gds
SIGNOFF_SCRIPTS ?= scan-shift reset-x check-floorplan clock-report route-overflow utilization eco1-count eco2-count eco3-count eco-count-case \
    eco-overflow mask-changes mask-changes-case eco1-equiv eco2-equiv eco3-equiv views-check views-eco2 views-eco3
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 1

.PHONY: signoff utilization
signoff:
	$(MAKE) $(SIGNOFF_BUILDS)
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_PARALLEL=$(SIGNOFF_PARALLEL) scripts/run_signoff.sh $(SIGNOFF_CONFIGS) -- $(SIGNOFF_SCRIPTS)

# PROJECT CHECKS
CHECK_BUILD := build/checks
CHECK_THREADS := 4
CHECK_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
CHECK_LIBRARIES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(sort $(wildcard $(FLOW_BUILD)/macros/*.lib))
CHECK_FINAL_NETLIST ?= $(FLOW_BUILD)/final.v
CHECK_PLACED_NETLIST := $(CHECK_BUILD)/netlists/placed.v
SCAN_CHAINS := $(FLOW_BUILD)/scan_chains.txt
EQUIV_BUDGET ?= 1800

.PHONY: equiv scan-shift scan-shift-case reset-x reset-x-case clock-report

# The latest netlist of the flow: the final one, else the placed one written
# from its database, else the synthesized one.
ifneq ($(wildcard $(CHECK_FINAL_NETLIST)),)
CHECK_LATEST := $(CHECK_FINAL_NETLIST)
else ifneq ($(wildcard $(FLOW_BUILD)/place_detail.odb),)
CHECK_LATEST := $(CHECK_PLACED_NETLIST)
else
CHECK_LATEST := $(SYNTH_NETLIST)
endif
NETLIST ?= $(CHECK_LATEST)
SCAN_NETLIST ?= $(if $(filter $(SYNTH_NETLIST),$(CHECK_LATEST)),$(CHECK_PLACED_NETLIST),$(CHECK_LATEST))

$(CHECK_PLACED_NETLIST): FORCE
	@test -f $(FLOW_BUILD)/place_detail.odb || { echo "no placed database $(FLOW_BUILD)/place_detail.odb"; exit 1; }
	@if [ ! -f $@ ] || [ $(FLOW_BUILD)/place_detail.odb -nt $@ ]; then \
	    echo "writing $@ from $(FLOW_BUILD)/place_detail.odb"; \
	    mkdir -p $(@D); \
	    CHECK_DATABASE=$(FLOW_BUILD)/place_detail.odb CHECK_NETLIST=$@ \
	        $(call layout,scripts/equiv_write_netlist.tcl,$(@D)/placed.log) || { tail -20 $(@D)/placed.log; exit 1; }; \
	fi

# EQUIVALENCE
# NETLIST=path proves another netlist. Scan is compared in functional mode.
equiv_folder = $(CHECK_BUILD)/equiv/$(if $(filter $(SYNTH_NETLIST),$(NETLIST)),synth,$(basename $(notdir $(NETLIST))))

equiv: $(filter $(CHECK_PLACED_NETLIST),$(NETLIST))
	@test -n "$(wildcard $(FLOW_BUILD)/macros/*.lib)" || { echo "no SRAM views in $(FLOW_BUILD)/macros"; exit 1; }
	@folder=$$(realpath -m $(equiv_folder)); \
	python3 scripts/equiv_prepare.py --template $(EQUIV_JOB) --netlist $(NETLIST) --folder $$folder \
	    $(addprefix --library ,$(CHECK_LIBRARIES)) --remove-port scan_out --constant scan_en=0 \
	    --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET) || exit 1; \
	start=$$(date +%s); \
	if ! $(call equivalence_reference,$$folder/inputs/reference.v,$(CHECK_TOP),$(addprefix $$folder/inputs/,$(notdir $(CHECK_LIBRARIES))),$(RTL_FILES),scan_out,$(CHECK_THREADS),$$folder/reference.log); then \
	    tail -20 $$folder/reference.log; echo "EQUIVALENCE FAIL: the RTL reference was not written"; exit 1; \
	fi; \
	$(call equivalence,$$folder,$$folder/proof.log); \
	status=$$?; \
	python3 scripts/equiv_report.py $$folder --status $$status --seconds $$(( $$(date +%s) - start )) \
	    || { tail -5 $$folder/proof.log; exit 1; }

# SCAN SHIFT
scan_shift_run = $(call simulate,$(1) tests/scan/scan_shift_tb.sv,scan_shift_tb,+chains=$(SCAN_CHAINS),$(CHECK_THREADS),$(2))

scan-shift: $(filter $(CHECK_PLACED_NETLIST),$(SCAN_NETLIST))
	@test -f $(SCAN_CHAINS) || { echo "no chain list $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/scan
	@echo "scan shift through $(SCAN_NETLIST), chains of $(SCAN_CHAINS)"
	@$(call scan_shift_run,$(SCAN_NETLIST),$(CHECK_BUILD)/scan/shift.log); \
	status=$$?; \
	grep -E '^(read|pass|FAIL|SCAN SHIFT)' $(CHECK_BUILD)/scan/shift.log; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(CHECK_BUILD)/scan/shift.log \
	    || { tail -5 $(CHECK_BUILD)/scan/shift.log; exit 1; }

# A copy of the netlist in which chain 5 skips its last flop must fail on that
# chain alone, one bit short.
scan-shift-case: $(filter $(CHECK_PLACED_NETLIST),$(SCAN_NETLIST))
	@test -f $(SCAN_CHAINS) || { echo "no chain list $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/scan
	python3 tests/cases/scan/shorten_chain.py --netlist $(SCAN_NETLIST) --chain 5 --output $(CHECK_BUILD)/scan/short_chain.v
	@if $(call scan_shift_run,$(CHECK_BUILD)/scan/short_chain.v,$(CHECK_BUILD)/scan/short_chain.log); then \
	    echo "the scan shift passed a chain that is one flop short"; exit 1; \
	fi
	@grep -E '^(FAIL|SCAN SHIFT)' $(CHECK_BUILD)/scan/short_chain.log
	@grep -q '^SCAN SHIFT FAIL (1 chains)' $(CHECK_BUILD)/scan/short_chain.log
	@awk '$$1 == "FAIL" && $$3 == 5 && $$9 + 0 == $$7 - 1 { found = 1 } END { exit !found }' $(CHECK_BUILD)/scan/short_chain.log
	@echo "the scan shift failed the short chain, as it must"

# UNKNOWN OUTPUTS AFTER RESET
# $(call reset_x_run,NAME,SOURCES,ARGUMENTS,WHAT)
reset_x_run = echo "reset-x on $(4)"; \
    $(call simulate,$(2) tests/reset_x/reset_x_tb.sv,reset_x_tb,$(3),$(CHECK_THREADS),$(CHECK_BUILD)/reset_x/$(1).log); \
    status=$$?; \
    grep -E '^(cycle|pass|FAIL|RESET X)' $(CHECK_BUILD)/reset_x/$(1).log | sed 's/^/    /'; \
    grep -q '^RESET X' $(CHECK_BUILD)/reset_x/$(1).log || tail -5 $(CHECK_BUILD)/reset_x/$(1).log | sed 's/^/    /'; \
    [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(CHECK_BUILD)/reset_x/$(1).log

RESET_X_NETLIST ?= $(SYNTH_NETLIST)

reset-x:
	@test -f $(RESET_X_NETLIST) || { echo "no synthesized netlist $(RESET_X_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/reset_x
	@failed=0; \
	{ $(call reset_x_run,rtl,$(RTL_FILES),,the RTL); } || failed=1; \
	{ $(call reset_x_run,synth,$(RESET_X_NETLIST),,$(RESET_X_NETLIST)); } || failed=1; \
	exit $$failed

# The same bench with both reset pins held high from the start must find
# unknown outputs.
reset-x-case:
	@mkdir -p $(CHECK_BUILD)/reset_x
	@if $(call reset_x_run,rtl_no_reset,$(RTL_FILES),+reset=none,the RTL without reset); then \
	    echo "reset-x passed a design that was never reset"; exit 1; \
	fi
	@grep -q '^FAIL pix_ready unknown' $(CHECK_BUILD)/reset_x/rtl_no_reset.log
	@grep -q '^FAIL s_axi_arready unknown' $(CHECK_BUILD)/reset_x/rtl_no_reset.log
	@echo "reset-x found unknown outputs without a reset, as it must"

# GLOBAL-ROUTE OVERFLOW
# Edges over the adjusted capacity in the global routes that each detailed
# route follows: the route stage's, after repair, antennas and the rounds of
# rerouting, and the detailed stage's two re-routes. Each session counts them
# from the router's markers, after a session that changes nothing, and prints
# a line for this check, which takes the worst line of each stage.
.PHONY: route-overflow
route-overflow:
	@failed=0; \
	for stage in route route_detail; do \
	    log=$(FLOW_BUILD)/$$stage.log; \
	    if [ ! -f $$log ]; then echo "FAIL $$stage: no log $$log"; failed=1; continue; fi; \
	    edges=$$(sed -n "s/^route_overflow $$stage: \([0-9][0-9]*\) gcell edges over .*/\1/p" $$log | sort -n | tail -n 1); \
	    if [ -z "$$edges" ]; then echo "FAIL $$stage: no overflow count in $$log"; failed=1; \
	    elif [ "$$edges" -gt 0 ]; then echo "FAIL $$stage: $$edges gcell edges over the adjusted capacity"; failed=1; \
	    else echo "pass $$stage: no gcell edge over the adjusted capacity"; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "ROUTE OVERFLOW PASSED" || { echo "ROUTE OVERFLOW FAILED"; exit 1; }

# GLOBAL-ROUTE CAPACITY
# How full the global routes of a database are against the adjusted capacity,
# in the compare box where the ECO stages overflow and in a box of the same
# size in the correlator band, with the whole core for comparison.
CAPACITY_DATABASE ?= $(FLOW_BUILD)/route.odb
CAPACITY_BOXES ?= compare 1180 1042 1277 1111 band 600 1341 697 1410
.PHONY: route-capacity
route-capacity:
	@mkdir -p $(CHECK_BUILD)/capacity
	@CAPACITY_DATABASE=$(CAPACITY_DATABASE) CAPACITY_BOXES="$(CAPACITY_BOXES)" CHECK_THREADS=$(CHECK_THREADS) \
	    $(call layout,scripts/route_capacity.tcl,$(CHECK_BUILD)/capacity/$(basename $(notdir $(CAPACITY_DATABASE))).log); \
	status=$$?; \
	grep -v -E '^(\[|generated-by|read )' $(CHECK_BUILD)/capacity/$(basename $(notdir $(CAPACITY_DATABASE))).log; \
	exit $$status

# CLOCK TREES
check_clock_database = $(firstword $(wildcard $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/cts.odb))

clock-report:
	@if [ -z "$(check_clock_database)" ]; then \
	    echo "clock-report: no clock tree yet, neither $(FLOW_BUILD)/final.odb nor $(FLOW_BUILD)/cts.odb exists"; exit 1; \
	fi
	@mkdir -p $(CHECK_BUILD)/clock
	@CHECK_DATABASE=$(check_clock_database) CHECK_THREADS=$(CHECK_THREADS) CHECK_SPEF_FOLDER=$(CHECK_BUILD)/clock \
	    $(call layout,scripts/clock_report.tcl,$(CHECK_BUILD)/clock/clock_report.log); \
	status=$$?; \
	grep -E '^(database|corner|slow|fast|pass|FAIL|note|CLOCK REPORT)' $(CHECK_BUILD)/clock/clock_report.log; \
	grep -q '^CLOCK REPORT' $(CHECK_BUILD)/clock/clock_report.log || tail -20 $(CHECK_BUILD)/clock/clock_report.log; \
	exit $$status
include flow/pictures.mk
include eco/layout.mk
include scripts/masks.mk

# ECO SYNTHESIS
# Each revision's patched RTL is synthesized as the base is. Sign-off proves
# the revision's routed netlist equal to it.
define eco_synthesis
$(ECO_BUILD)/$(1)/synth.hash: FORCE $(ECO_BUILD)/$(1).hash $(FLOW_BUILD)/tools.txt $(FLOW_BUILD)/macros.hash
	$$(call hash_inputs,$(ECO_BUILD)/$(1).hash tools/synth.tcl $$(SDC_FILES) $(FLOW_BUILD)/tools.txt $(FLOW_BUILD)/macros.hash)

$(ECO_BUILD)/$(1)/synth/position_decoder.v: $(ECO_BUILD)/$(1)/synth.hash $(2)/design.json $(FLOW_BUILD)/macros/views.done
	@mkdir -p $$(@D)
	$$(call synthesize,$$(@D),$(FLOW_BUILD)/macros,$$(call eco_rtl_files,$(2)),$$(@D)/synth.log)

$(1)-synth: $(ECO_BUILD)/$(1)/synth/position_decoder.v
endef
$(eval $(call eco_synthesis,eco1,$(ECO1_SOURCES)))
$(eval $(call eco_synthesis,eco2,$(ECO2_SOURCES)))
$(eval $(call eco_synthesis,eco3,$(ECO3_SOURCES)))
.PHONY: eco1-synth eco2-synth eco3-synth

# ECO EQUIVALENCE
# Each revision's routed netlist is proved equal to its patched RTL.
.PHONY: eco1-equiv eco2-equiv eco3-equiv
eco1-equiv: eco1-final eco-sources
	@$(MAKE) --no-print-directory equiv NETLIST=$(ECO1_BUILD)/final.v RTL_FILES="$(ECO1_RTL_FILES)" \
	    CHECK_BUILD=$(CHECK_BUILD)/eco1

eco2-equiv: eco2-final eco-sources
	@$(MAKE) --no-print-directory equiv NETLIST=$(ECO2_BUILD)/final.v RTL_FILES="$(ECO2_RTL_FILES)" \
	    CHECK_BUILD=$(CHECK_BUILD)/eco2

eco3-equiv: eco3-final eco-sources
	@$(MAKE) --no-print-directory equiv NETLIST=$(ECO3_BUILD)/final.v RTL_FILES="$(ECO3_RTL_FILES)" \
	    CHECK_BUILD=$(CHECK_BUILD)/eco3

# HAND-OFF VIEWS OF REVISIONS B AND C
# The same views and checks, from the second and third ECOs' routed results.
.PHONY: views-eco2 views-eco3
views-eco2: eco2-gds
	$(MAKE) --no-print-directory views views-check FLOW_BUILD=$(ECO2_BUILD) VIEWS_BUILD=build/views/eco2

views-eco3: eco3-gds
	$(MAKE) --no-print-directory views views-check FLOW_BUILD=$(ECO3_BUILD) VIEWS_BUILD=build/views/eco3


# POWER RECORD
# make power-report gate-activity cell-origin, after a sign-off run of the base.
include scripts/power.mk

# MUTANT PROOFS
# make mutant-proofs, about 20 minutes a proof; not part of CI or make signoff.
include tests/mutants/mutants.mk

# SPARE REPORT
# How far each unit's registers stand from the nearest spare groups, and the
# cell density of the compare, spares counted. SPARE_DATABASE=path reads
# another layout, such as the first ECO's.
SPARE_DATABASE ?= $(FLOW_BUILD)/final.odb
SPARE_BOXES ?= compare 680 1130 1240 1390
SPARE_WINDOW ?= 50
.PHONY: spare-report
spare-report:
	@mkdir -p $(CHECK_BUILD)/spares
	@SPARE_DATABASE=$(SPARE_DATABASE) SPARE_BOXES="$(SPARE_BOXES)" SPARE_WINDOW=$(SPARE_WINDOW) \
	    $(call layout,scripts/spare_report.tcl,$(CHECK_BUILD)/spares/$(basename $(notdir $(SPARE_DATABASE))).log); \
	status=$$?; grep -E '^(spare|unit|u_|all|other|density)' $(CHECK_BUILD)/spares/$(basename $(notdir $(SPARE_DATABASE))).log; \
	[ $$status -eq 0 ] || { tail -5 $(CHECK_BUILD)/spares/$(basename $(notdir $(SPARE_DATABASE))).log; exit 1; }

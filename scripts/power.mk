ifndef SIM
include tools/tools.mk
endif

# POWER RECORD
# POWER_ROOT is the checkout whose RTL and bench run, POWER_BUILD its flow
# folder and POWER_SIGNOFF the output folder of sign-off's power check there.
POWER_ROOT ?= .
POWER_BUILD ?= $(POWER_ROOT)/build/flow
POWER_SIGNOFF ?= $(POWER_ROOT)/build/signoff/position_decoder
POWER_OUT ?= build/power
POWER_THREADS ?= 4
POWER_LIBRARY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
POWER_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
POWER_STAGES := floorplan grid scan_swap place_initial scan_stitch place_global place_repair place_detail \
    cts route route_detail

power_design = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; $(1)' \
    $(POWER_ROOT)/design.json)
POWER_SOURCES = $(call power_design,print(" ".join(json.load(open(sys.argv[1]))["files"] + bench["files"])))
POWER_TOP = $(call power_design,print(bench["top"]))
POWER_INCLUDES = $(call power_design,print(" ".join("-I" + folder for folder in bench["inc"])))
POWER_PLUSARGS = $(call power_design,print(bench["plusargs"][0]))

.PHONY: gate-activity cell-origin power-report

# WORKLOAD ACTIVITY
# The bench runs from its own checkout, where it finds its data files.
$(POWER_OUT)/workload.log: tests/power/power_activity.sv $(POWER_ROOT)/design.json
	@mkdir -p $(@D)
	cd $(POWER_ROOT) && $(call simulate,$(POWER_SOURCES) $(abspath tests/power/power_activity.sv),$(POWER_TOP), \
	    $(POWER_INCLUDES) $(POWER_PLUSARGS),$(POWER_THREADS),$(abspath $@).tmp)
	@mv $@.tmp $@

gate-activity: $(POWER_OUT)/workload.log
	python3 scripts/gate_activity.py $< > $(POWER_OUT)/gate_activity.txt
	@cat $(POWER_OUT)/gate_activity.txt

# CELL ORIGIN
# The layout tool lists the cells of every stage's database, since only it
# reads them.
define power_stage_cells
read_db $$::env(POWER_DATABASE)
set channel [open $$::env(POWER_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $$channel "[$$inst getName]\t[[$$inst getMaster] getName]"
}
close $$channel
endef

$(POWER_OUT)/stages:
	mkdir -p $@

# Make expands a recipe whole before running it, so the folder comes first.
$(POWER_OUT)/stages/stage_cells.tcl: scripts/power.mk | $(POWER_OUT)/stages
	$(file >$@,$(power_stage_cells))

$(POWER_OUT)/stages/%.tsv: $(POWER_BUILD)/%.odb $(POWER_OUT)/stages/stage_cells.tcl
	POWER_DATABASE=$< POWER_CELLS=$@.tmp $(call layout,$(POWER_OUT)/stages/stage_cells.tcl,$(POWER_OUT)/stages/$*.log)
	@mv $@.tmp $@

$(POWER_OUT)/cells.tsv: $(addprefix $(POWER_OUT)/stages/,$(addsuffix .tsv,$(POWER_STAGES))) \
        $(POWER_BUILD)/final.def $(POWER_BUILD)/synth/position_decoder.v scripts/cell_origin.py
	python3 scripts/cell_origin.py --synth $(POWER_BUILD)/synth/position_decoder.v --def $(POWER_BUILD)/final.def \
	    --liberty $(POWER_LIBRARY) $(addprefix --liberty ,$(wildcard $(POWER_BUILD)/macros/*.lib)) --lef $(POWER_CELL_LEF) \
	    $(foreach stage,$(POWER_STAGES),--stage $(stage)=$(POWER_OUT)/stages/$(stage).tsv) --out $(POWER_OUT)

cell-origin: $(POWER_OUT)/cells.tsv

# POWER BY UNIT AND KIND
power-report: $(POWER_OUT)/cells.tsv $(POWER_OUT)/workload.log
	python3 scripts/power_report.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	    --report $(POWER_SIGNOFF)/report.json --cells $(POWER_OUT)/cells.tsv \
	    --limits $(POWER_ROOT)/signoff/position_decoder.limits.toml --activity $(POWER_OUT)/workload.log \
	    > $(POWER_OUT)/power_report.txt
	@cat $(POWER_OUT)/power_report.txt

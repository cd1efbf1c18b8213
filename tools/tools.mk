# SYNTHESIS
SYNTH := gatesyn
# $(call synthesize,OUTPUT_FOLDER,MACRO_VIEWS,SOURCES,LOG)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# PLACEMENT AND ROUTING
PNR := laypnr
# $(call layout,SCRIPT,LOG)
LAYOUT_OPTIONS := tools/layout_options.tcl
layout = LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) $(PNR) -exit $(1) > $(2) 2>&1

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# Versions, which every build stage hashes with its inputs.
tool_versions = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# CHECKS
# $(call equivalence_reference,REFERENCE,TOP,LIBRARIES,SOURCES,REMOVED_OUTPUTS,THREADS,LOG)
equivalence_reference = $(SYNTH) ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(5)) \
    --threads $(6) --findings $(1).findings -o $(1) $(4) > $(7) 2>&1
# $(call equivalence,FOLDER,LOG) runs the job that FOLDER holds, inside it.
EQUIV_JOB := tools/equiv_job.yaml
equivalence = (cd $(1) && $(EQUIV) --config job.yaml > $(2) 2>&1)
# $(call simulate,SOURCES,TOP,ARGUMENTS,THREADS,LOG) in four states, with the
# kit's cell and SRAM models.
SIM_MODELS := tools/sim_models.f
simulate = $(SIM) sim --threads $(4) --build-threads $(4) -f $(SIM_MODELS) $(1) --top $(2) $(3) > $(5) 2>&1
# $(call simulate_start,START,MODULES) gives the options of a run's start
# state: x, every register unknown (four-state simulation's own start, as a
# netlist starts); zero, every register at 0; random:SEED, two-state values
# drawn from SEED in the registers of MODULES, with the run compared against a
# four-state one.
simulate_start = $(if $(filter zero,$(1)),--x-initial 0,$(if $(filter random:%,$(1)),--two-state=$(1) \
    $(addprefix --two-state-module ,$(2))))
# $(call lint,SOURCES,TOP,LOG) fails where the lint rules find a fault, such as
# an assignment that cuts a value's width. A signal that is never read passes.
lint = $(SIM) sim --lint-only --verilator-lints -W all -f $(SIM_MODELS) $(1) --top $(2) > $(3) 2>&1
# $(call lint_findings,LOG) prints a lint log without the warnings on the
# kit's models and the simulator's counts of them.
lint_findings = grep -v -E '^(/.*/libs.ref/|poppy: warning: [0-9]+ more like)' $(1)

# MUTANT PROOFS
mutant_comma := ,
mutant_space := $(subst ,, )

# $(call mutant_synthesize,NETLIST,TOP,LIBRARIES,BOXES,SOURCES,THREADS,LOG) builds
# a netlist for area alone, with registers named as in the RTL and the modules
# of BOXES left as instances.
mutant_synthesize = $(SYNTH) --top $(2) $(addprefix --lib ,$(3)) --threads $(6) --same-polarity --registers keep \
    --boxes-by-parameters $(addprefix --blackbox ,$(4)) -o $(1) $(5) > $(7) 2>&1

# $(call mutant_reference,REFERENCE,TOP,LIBRARIES,BOXES,SOURCES,REMOVED_OUTPUTS,THREADS,LOG)
mutant_reference = $(SYNTH) ref --top $(2) $(addprefix --lib ,$(3)) --boxes-by-parameters \
    $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(6)) --threads $(7) --findings $(1).findings \
    -o $(1) $(5) > $(8) 2>&1

# $(call mutant_job,JOB,RESETS,ROUNDS) turns a job written from $(EQUIV_JOB)
# into a comparison after RESETS (port=level, space apart) held for ROUNDS
# rounds of every clock. Each power-up of the mutant must then act as one of
# the RTL's. Without the rounds the synchronized core reset would never be
# asserted, so no register behind it would start from its reset value.
# race: hold keeps a gated clock's edge at the end of the core reset from
# loading a register whose clear ends on it, as the removal checks of timing
# sign-off ensure. Without it the position word can load a captured decode_ok
# at that edge, and the decode_ok proof ends not equivalent.
mutant_job = sed -i -e 's/^mode: replace$$/mode: replace\nreset: {$(subst =,: ,$(subst $(mutant_space),$(mutant_comma)$(mutant_space),$(strip $(2))))}\nreset_cycles: $(3)\nsettle_on: each_clock\nrace: hold/' $(1) \
    && grep -q '^race: hold$$' $(1)

# SYNTHESIS
SYNTH := gatesyn
# $(call synthesize,OUTPUT_FOLDER,MACRO_VIEWS,SOURCES,LOG)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# PLACEMENT AND ROUTING
PNR := laypnr
# $(call layout,SCRIPT,LOG)
layout = $(PNR) -exit $(1) > $(2) 2>&1

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# Versions, which every build stage hashes with its inputs.
tool_versions = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

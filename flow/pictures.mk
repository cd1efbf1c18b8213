# PICTURES
# The layout tool writes what each picture needs from a database, and KLayout
# draws it. Like the views, the pictures hash the routed results instead of
# naming them as prerequisites, so that drawing never reruns a flow stage.
# PICTURE_RUN=NN also copies them to runs/ as NN_units.png and so on.
PICTURE_BUILD ?= $(FLOW_BUILD)/pictures
PICTURE_RUN ?=
UNITS_DATABASE ?= $(FLOW_BUILD)/final.odb
CONGESTION_DATABASE ?= $(FLOW_BUILD)/route.odb

.PHONY: picture-units picture-congestion

# $(call picture_data,SCRIPT,DATABASE,DATA,LOG)
picture_data = PICTURE_DATABASE=$(2) PICTURE_DATA=$(3) $(call layout,$(1),$(4)) || { tail -5 $(4); exit 1; }
# $(call picture_copy,FILES)
picture_copy = $(if $(PICTURE_RUN),for file in $(notdir $(1)); do \
    cp $(PICTURE_BUILD)/$$file runs/$(PICTURE_RUN)_$$file || exit 1; done)

# UNITS
$(PICTURE_BUILD)/units.hash: FORCE
	$(call hash_inputs,flow/picture_units.tcl flow/picture_units.py $(UNITS_DATABASE))

$(PICTURE_BUILD)/units.png: $(PICTURE_BUILD)/units.hash
	$(call picture_data,flow/picture_units.tcl,$(UNITS_DATABASE),$(PICTURE_BUILD)/units.txt,$(PICTURE_BUILD)/units_data.log)
	@grep '^picture_units' $(PICTURE_BUILD)/units_data.log
	$(KLAYOUT) -zz -r flow/picture_units.py -rd data=$(PICTURE_BUILD)/units.txt -rd output=$@ \
	    -rd width=$(PICTURE_WIDTH) > $(PICTURE_BUILD)/units.log 2>&1 || { tail -5 $(PICTURE_BUILD)/units.log; exit 1; }
	@cat $(PICTURE_BUILD)/units.log

picture-units: $(PICTURE_BUILD)/units.png
	$(call picture_copy,$<)

# CONGESTION
$(PICTURE_BUILD)/congestion.hash: FORCE
	$(call hash_inputs,flow/picture_congestion.tcl flow/picture_congestion.py $(CONGESTION_DATABASE))

$(PICTURE_BUILD)/congestion.png $(PICTURE_BUILD)/congestion_worst.txt &: $(PICTURE_BUILD)/congestion.hash
	$(call picture_data,flow/picture_congestion.tcl,$(CONGESTION_DATABASE),$(PICTURE_BUILD)/congestion.txt,$(PICTURE_BUILD)/congestion_data.log)
	$(KLAYOUT) -zz -r flow/picture_congestion.py -rd data=$(PICTURE_BUILD)/congestion.txt \
	    -rd output=$(PICTURE_BUILD)/congestion.png -rd worst=$(PICTURE_BUILD)/congestion_worst.txt \
	    -rd width=$(PICTURE_WIDTH) > $(PICTURE_BUILD)/congestion.log 2>&1 || { tail -5 $(PICTURE_BUILD)/congestion.log; exit 1; }
	@cat $(PICTURE_BUILD)/congestion.log

picture-congestion: $(PICTURE_BUILD)/congestion.png $(PICTURE_BUILD)/congestion_worst.txt
	$(call picture_copy,$^)

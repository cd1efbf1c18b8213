# MASK CHANGES
# Revision C must keep every mask of revision B apart from met1 to met4 and
# the cuts mcon, via, via2 and via3. The check reads both merged GDS files,
# which the sign-off run builds before its scripts, and never builds them.
FLOW_BUILD ?= build/flow
ECO2_BUILD ?= build/eco2
ECO3_BUILD ?= build/eco3
KLAYOUT ?= klayout
MASK_BUILD ?= build/checks/masks
MASK_THREADS := 4
MASK_ALLOWED ?= met1 met2 met3 met4 mcon via via2 via3
MASK_LAYER_NAMES ?= $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp

# $(call mask_changes,FIRST_GDS,SECOND_GDS,LOG)
mask_changes = $(KLAYOUT) -zz -r scripts/mask_changes.py -rd first=$(1) -rd second=$(2) \
    -rd layers=$(MASK_LAYER_NAMES) -rd allowed="$(MASK_ALLOWED)" -rd threads=$(MASK_THREADS) > $(3) 2>&1

.PHONY: mask-changes mask-changes-case

mask-changes:
	@mkdir -p $(MASK_BUILD)
	@start=$$(date +%s); \
	$(call mask_changes,$(ECO2_BUILD)/final.gds,$(ECO3_BUILD)/final.gds,$(MASK_BUILD)/revision_c.log); \
	    status=$$?; grep -v ' unchanged, ' $(MASK_BUILD)/revision_c.log; \
	    echo "mask-changes took $$(( $$(date +%s) - start )) s"; exit $$status

# Revision B added cells to the base, so its masks below met1 differ, and
# the check must name one of those layers.
MASK_BASE_LAYERS := (diff|tap|nwell|pwell|dnwell|poly|licon1|li1|nsdm|psdm|npc|hvtp|lvtn|hvi)
mask-changes-case:
	@mkdir -p $(MASK_BUILD)
	@if $(call mask_changes,$(FLOW_BUILD)/final.gds,$(ECO2_BUILD)/final.gds,$(MASK_BUILD)/case_base_revision_b.log); then \
	    echo "the mask check passed revision B against the base"; exit 1; \
	fi
	@tail -n 1 $(MASK_BUILD)/case_base_revision_b.log | grep -qx 'MASK CHANGES FAIL' || \
	    { echo "the mask check ended without its verdict"; tail -n 5 $(MASK_BUILD)/case_base_revision_b.log; exit 1; }
	@grep -E '^FAIL $(MASK_BASE_LAYERS)[ .]' $(MASK_BUILD)/case_base_revision_b.log || \
	    { echo "the mask check failed without naming a layer below met1"; exit 1; }
	@echo "the mask check failed revision B against the base on layers below met1, as it must"

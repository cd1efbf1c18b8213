# ECO LAYOUTS
# Each revision applies its gate patch to the routed layout of the revision
# before it: the tie hold to the base, the vote-margin flag to the tie hold,
# and the saturating count to revision B, by metal alone on its spare cells.
# A start folder holds final.odb, both corners' SPEF, the chain list and the
# SRAM views, as the final stage leaves them.
ifndef ECO1_START
ECO1_START := $(FLOW_BUILD)
endif
ECO1_BUILD ?= build/eco1
ifndef ECO2_START
ECO2_START := $(ECO1_BUILD)
endif
ECO2_BUILD ?= build/eco2
ifndef ECO3_START
ECO3_START := $(ECO2_BUILD)
endif
ECO3_BUILD ?= build/eco3

ECO_RESULTS := final.odb final_slow.spef final_fast.spef scan_chains.txt
ECO_KIT_FILES := $(FAST_LIBRARY) $(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre)
ECO_SETTINGS := $(addprefix flow/settings/,place.tcl cts.tcl route.tcl scan.tcl)

.PHONY: eco1-final eco2-final eco3-final eco1-gds eco2-gds eco3-gds eco1-count eco2-count eco3-count

# $(call eco_revision,NAME,START,BUILD,SCRIPT)
# Each rewrite of a file goes through a temporary of its own, so that makes
# run side by side (the views and the proofs) never share one.
define eco_revision
$(3)/tools.txt: FORCE
	@mkdir -p $$(@D)
	@{ ($$(tool_versions)) 2>&1 | sed '/^generated-by/d'; sha256sum $$(KIT_FILES); } > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

# The start's results are hashed by content, so that a rebuilt base redoes
# the revision while an untouched one does not.
$(3)/final.hash: FORCE $(3)/tools.txt $(addprefix $(2)/,$(ECO_RESULTS))
	$$(call hash_inputs,$(4) flow/eco_common.tcl flow/chains.tcl flow/reroute.tcl $$(FLOW_COMMON) $$(ECO_SETTINGS) eco/$(1)/netlist.tcl $$(ECO_KIT_FILES) \
	    $$(SDC_FILES) $(addprefix $(2)/,$(ECO_RESULTS)) $$(wildcard $(2)/macros/*.lef $(2)/macros/*.lib) $(3)/tools.txt)

$(3)/final.odb: $(3)/final.hash $(addprefix $(2)/,$(ECO_RESULTS))
	rm -rf $(3)/macros && cp -r $(2)/macros $(3)/macros
	ECO_START=$(2) ECO_OUTPUT=$(3) ECO_PATCH=eco/$(1)/netlist.tcl $$(call layout,$(4),$(3)/eco.log) \
	    || { tail -20 $(3)/eco.log; exit 1; }
	@grep -E '^eco: .* (took|violations)' $(3)/eco.log

$(3)/final.def $(3)/final.v $(3)/final_slow.spef $(3)/final_fast.spef $(3)/scan_chains.txt: $(3)/final.odb
	@test -f $$@ || { echo "$$@ is missing after the ECO stage"; exit 1; }

# The merge reads the SRAM layouts' LEF from the revision's own copy of the
# views.
$(3)/gds.hash: FORCE $(3)/final.hash
	$$(call hash_inputs,flow/gds_merge.py $$(CELL_GDS) $$(SRAM_GDS) $(3)/final.hash)

$(3)/final.gds: private FLOW_BUILD := $(3)
$(3)/final.gds: $(3)/gds.hash $(3)/final.def
	$$(call gds_merge,$(3)/final.def,$$@.tmp,$(3)/gds.log) && mv $$@.tmp $$@

$(1)-final: $(3)/final.odb
$(1)-gds: $(3)/final.gds

$(1)-count: $(3)/final.odb
	@ECO_START=$(2) ECO_OUTPUT=$(3) $$(call layout,scripts/eco_count.tcl,$(3)/count.log); \
	status=$$$$?; grep -E '^(start|added|removed|resized|moved|macros|supply|FAIL|ECO COUNT)' $(3)/count.log; \
	grep -q '^ECO COUNT' $(3)/count.log || tail -5 $(3)/count.log; exit $$$$status
endef
# The count fails a moved, turned or changed macro and a changed supply
# wire: each case changes ECO 1's record so, and must end in that failure.
ECO_COUNT_CASES := macro_moved:macro macro_turned:macro macro_master:macro supply_wire:supply
.PHONY: eco-count-case
eco-count-case: $(ECO1_BUILD)/final.odb
	@failed=0; \
	for entry in $(ECO_COUNT_CASES); do \
	    case=$${entry%%:*}; kind=$${entry#*:}; log=$(ECO1_BUILD)/count_case_$$case.log; \
	    if ECO_COUNT_CASE=$$case ECO_START=$(ECO1_START) ECO_OUTPUT=$(ECO1_BUILD) $(call layout,scripts/eco_count.tcl,$$log); then \
	        echo "FAIL: the ECO count passed the case $$case"; failed=1; \
	    elif grep -q '^ECO COUNT FAIL' $$log && grep -q "^FAIL $$kind " $$log; then \
	        echo "the ECO count failed the case $$case, as it must: $$(grep -m 1 "^FAIL $$kind " $$log)"; \
	    else \
	        echo "FAIL: the case $$case ended without its failure line"; tail -n 5 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

$(eval $(call eco_revision,eco1,$(ECO1_START),$(ECO1_BUILD),flow/eco.tcl))
$(eval $(call eco_revision,eco2,$(ECO2_START),$(ECO2_BUILD),flow/eco.tcl))
$(eval $(call eco_revision,eco3,$(ECO3_START),$(ECO3_BUILD),flow/eco_metal.tcl))

# GLOBAL-ROUTE OVERFLOW
# Every global-route session that an ECO stage's detailed routes follow must
# leave no gcell edge over the adjusted capacity, as in the route stages. A log
# without counts, or a count line that does not parse, fails.
.PHONY: eco-overflow
eco-overflow: eco1-final eco2-final eco3-final
	@failed=0; \
	for log in $(ECO1_BUILD)/eco.log $(ECO2_BUILD)/eco.log $(ECO3_BUILD)/eco.log; do \
	    if [ ! -f $$log ]; then echo "FAIL: no log $$log"; failed=1; continue; fi; \
	    awk -v file=$$log ' \
	        /^route_overflow eco_/ { \
	            if (match($$0, /^route_overflow eco_route[0-9]+: [0-9]+ gcell edges over the adjusted capacity$$/)) { \
	                session = $$2; sub(/:$$/, "", session); counted++; \
	                if ($$3 > 0) { print "FAIL " file " " session ": " $$3 " gcell edges over the adjusted capacity"; bad = 1 } \
	                else print "pass " file " " session ": no gcell edge over the adjusted capacity"; \
	            } else { print "FAIL " file ": cannot read \"" $$0 "\""; bad = 1 } \
	        } \
	        END { if (!counted) { print "FAIL " file ": no overflow count"; bad = 1 }; exit bad }' $$log || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "ECO OVERFLOW PASSED" || { echo "ECO OVERFLOW FAILED"; exit 1; }

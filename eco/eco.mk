eco_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco-sources eco-lint

# ECO SOURCES
# Each revision is a copy of the frozen sources with the patches of every ECO
# up to it applied in file-name order. A copy is redone when the hash of its
# inputs changes, and it is built beside its folder and moved in whole, so a
# patch that fails leaves no half-patched copy in place.
ECO_BUILD := build/eco
ECO1_SOURCES := $(ECO_BUILD)/eco1/src
ECO2_SOURCES := $(ECO_BUILD)/eco2/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO_COPIED_FILES := $(shell find rtl model tb tests/cases -type f ! -path '*/__pycache__/*' ! -name '*.pyc' \
    | LC_ALL=C sort) design.json

# The design description of a copy names the copy's own files. Paths that
# are not copied (the specification, the constraints) stay as they are.
define eco_design_paths
import json
import os
import sys

work, folder = sys.argv[1], sys.argv[2]
design_path = os.path.join(work, "design.json")
with open(design_path) as design_file:
    design = json.load(design_file)


def inside(path):
    if path.startswith(folder + "/"):
        return path
    if not os.path.exists(os.path.join(work, path)):
        sys.exit(f"{design_path}: {path} is not part of the copy")
    return os.path.join(folder, path)


for paths in (design, design.get("bench", {})):
    for key in ("files", "inc", "data"):
        if key in paths:
            paths[key] = [inside(path) for path in paths[key]]
if "model" in design:
    design["model"] = inside(design["model"])

with open(design_path, "w") as design_file:
    json.dump(design, design_file, indent=2)
    design_file.write("\n")
endef

# Patches must apply exactly, without fuzz. --force keeps patch from asking
# on the terminal and from taking a patch for a reversed one, so a patch that
# does not fit fails instead of being undone.
# $(call eco_copy,REVISION,PATCHES)
define eco_copy
	$(file >$(ECO_BUILD)/$(1).paths.py,$(eco_design_paths))
	rm -rf $(ECO_BUILD)/$(1)/src.work
	mkdir -p $(ECO_BUILD)/$(1)/src.work
	@tar -cf - $(ECO_COPIED_FILES) | tar -xf - -C $(ECO_BUILD)/$(1)/src.work
	@for patch in $(2); do \
	    echo "patch $$patch"; \
	    patch -p1 --force --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/$(1)/src.work < $$patch \
	        || { echo "ECO SOURCES FAIL: $$patch does not apply, see the rejects in $(ECO_BUILD)/$(1)/src.work"; exit 1; }; \
	done
	python3 $(ECO_BUILD)/$(1).paths.py $(ECO_BUILD)/$(1)/src.work $(ECO_BUILD)/$(1)/src
	rm -rf $(ECO_BUILD)/$(1)/src
	mv $(ECO_BUILD)/$(1)/src.work $(ECO_BUILD)/$(1)/src
endef

$(ECO_BUILD)/eco1.hash: FORCE
	$(call hash_inputs,$(ECO_COPIED_FILES) $(ECO1_PATCHES) eco/eco.mk)

$(ECO_BUILD)/eco2.hash: FORCE
	$(call hash_inputs,$(ECO_COPIED_FILES) $(ECO2_PATCHES) eco/eco.mk)

$(ECO1_SOURCES)/design.json: $(ECO_BUILD)/eco1.hash
	$(call eco_copy,eco1,$(ECO1_PATCHES))

$(ECO2_SOURCES)/design.json: $(ECO_BUILD)/eco2.hash
	$(call eco_copy,eco2,$(ECO2_PATCHES))

eco-sources: $(ECO1_SOURCES)/design.json $(ECO2_SOURCES)/design.json

# The RTL of a revision in design.json order. Before its copy exists, the list
# is the frozen one moved into the copy's folder.
# $(call eco_rtl_files,FOLDER)
eco_rtl_files = $(shell python3 -c 'import json, os, sys; \
    folder = sys.argv[1]; \
    copied = os.path.join(folder, "design.json"); \
    files = json.load(open(copied))["files"] if os.path.exists(copied) else \
        [os.path.join(folder, path) for path in json.load(open("design.json"))["files"]]; \
    print(" ".join(files))' $(1))

ECO1_RTL_FILES = $(call eco_rtl_files,$(ECO1_SOURCES))
ECO2_RTL_FILES = $(call eco_rtl_files,$(ECO2_SOURCES))

# LINT
# Every revision is linted as the frozen RTL is, and fails on any warning
# that the frozen RTL does not give too. Warnings are compared without their
# folder, line and column, which the patches move.
ECO_LINT := $(ECO_BUILD)/lint
ECO_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
ECO_FROZEN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_KIT := $(PDK_ROOT)/sky130A/libs.ref
ECO_LINT_LIBRARIES := $(addprefix -v ,$(ECO_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
    $(ECO_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    $(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v)
ECO_LINT_OPTIONS := --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

define eco_lint_waivers
`verilator_config
lint_off -file "*/sky130_fd_sc_hd/verilog/*"
lint_off -file "*/sky130_sram_macros/verilog/*"
endef

# $(call eco_lint_run,NAME,FILES)
eco_lint_run = verilator $(ECO_LINT_OPTIONS) $(ECO_BUILD)/kit.vlt $(ECO_LINT_LIBRARIES) $(2) --top-module $(ECO_TOP) \
        -Mdir $(ECO_LINT)/$(1) > $(ECO_LINT)/$(1).log 2>&1 \
        || { tail -20 $(ECO_LINT)/$(1).log; echo "ECO LINT FAIL: $(1) does not build"; exit 1; }; \
    grep '^%Warning' $(ECO_LINT)/$(1).log \
        | sed 's|^%Warning-\([A-Z0-9_]*\): \([^:]*/\)\{0,1\}\([^/:]*\):[0-9]*:[0-9]*: |\1 \3: |' \
        | LC_ALL=C sort -u > $(ECO_LINT)/$(1).warnings

eco-lint: eco-sources
	@mkdir -p $(ECO_LINT)
	$(file >$(ECO_BUILD)/kit.vlt,$(eco_lint_waivers))
	@$(call eco_lint_run,frozen,$(ECO_FROZEN_RTL_FILES))
	@$(call eco_lint_run,eco1,$(ECO1_RTL_FILES))
	@$(call eco_lint_run,eco2,$(ECO2_RTL_FILES))
	@failed=0; \
	for revision in eco1 eco2; do \
	    LC_ALL=C comm -13 $(ECO_LINT)/frozen.warnings $(ECO_LINT)/$$revision.warnings > $(ECO_LINT)/$$revision.new; \
	    if [ -s $(ECO_LINT)/$$revision.new ]; then \
	        echo "ECO LINT FAIL: $$revision gives warnings that the frozen RTL does not:"; \
	        sed 's/^/    /' $(ECO_LINT)/$$revision.new; \
	        failed=1; \
	    else \
	        echo "lint $$revision: $$(wc -l < $(ECO_LINT)/$$revision.warnings) warnings, all given by the frozen RTL too"; \
	    fi; \
	done; \
	exit $$failed

# The default goal stays the one of the including Makefile.
.DEFAULT_GOAL := $(eco_default_goal)

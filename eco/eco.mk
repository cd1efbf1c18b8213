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
ECO3_SOURCES := $(ECO_BUILD)/eco3/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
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

$(ECO_BUILD)/eco3.hash: FORCE
	$(call hash_inputs,$(ECO_COPIED_FILES) $(ECO3_PATCHES) eco/eco.mk)

$(ECO1_SOURCES)/design.json: $(ECO_BUILD)/eco1.hash
	$(call eco_copy,eco1,$(ECO1_PATCHES))

$(ECO2_SOURCES)/design.json: $(ECO_BUILD)/eco2.hash
	$(call eco_copy,eco2,$(ECO2_PATCHES))

$(ECO3_SOURCES)/design.json: $(ECO_BUILD)/eco3.hash
	$(call eco_copy,eco3,$(ECO3_PATCHES))

eco-sources: $(ECO1_SOURCES)/design.json $(ECO2_SOURCES)/design.json $(ECO3_SOURCES)/design.json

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
ECO3_RTL_FILES = $(call eco_rtl_files,$(ECO3_SOURCES))

# LINT
# Every revision's RTL passes the simulator's lint rules, as the frozen RTL
# does (make lint, whose bad case is make lint-case).
ECO_LINT := $(ECO_BUILD)/lint
ECO_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')

eco-lint: eco-sources
	@mkdir -p $(ECO_LINT)
	@failed=0; \
	for revision in eco1 eco2 eco3; do \
	    case $$revision in \
	        eco1) files="$(ECO1_RTL_FILES)" ;; \
	        eco2) files="$(ECO2_RTL_FILES)" ;; \
	        eco3) files="$(ECO3_RTL_FILES)" ;; \
	    esac; \
	    if $(call lint,$$files,$(ECO_TOP),$(ECO_LINT)/$$revision.log); then \
	        echo "lint $$revision: passed"; \
	    else \
	        $(call lint_findings,$(ECO_LINT)/$$revision.log); \
	        echo "ECO LINT FAIL: $$revision"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The default goal stays the one of the including Makefile.
.DEFAULT_GOAL := $(eco_default_goal)

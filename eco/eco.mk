# Release 1.3: the patches of eco/ and then of fixes/, applied to a copy of
# 1.2's sources, which is synthesized and laid out anew by the same stages,
# in 1.2's outline with 1.2's pins, pin order and supply grid. 1.2's RTL,
# tests, flow and views stay as they are, so the stages above rebuild 1.2's
# database. The grade and 1.5 are built from the same copy. 1.3 builds in
# its own folder by a second run of this Makefile, and any target runs for
# it as eco_<target>, for example make eco_finish, eco_views or
# eco_own_checks. The metal-only change that made 1.3 up to release 1.6 is
# kept in eco/metal_eco.mk.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_eco
ECO_RELEASE_DIR := eco/views

# Folders of patches, applied folder by folder in name order
ECO_PATCH_FOLDERS := eco fixes
ECO_PATCHES := $(foreach folder,$(ECO_PATCH_FOLDERS),$(sort $(wildcard $(folder)/*.patch)))

ECO_RTL = $(shell python3 -c 'import json; print(*json.load(open("eco/design.json"))["files"])')
ECO_SOURCES := $(shell git ls-files rtl model tb tests design.json 2>/dev/null)

.PHONY: eco_src eco_bench eco_read_views

# Patched copy of the sources, its regenerated cases and their differences
# from 1.2's
eco_src: $(ECO_SRC)/done

$(ECO_DIR)/src.sha: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_tree.py FORCE
	$(call stamp,$(ECO_PATCH_FOLDERS))

$(ECO_SRC)/done: $(ECO_DIR)/src.sha
	python3 scripts/eco_tree.py --patches $(ECO_PATCH_FOLDERS) --out $(ECO_SRC) --report $(ECO_DIR)/cases.rst
	touch $@

$(ECO_RTL): $(ECO_SRC)/done ;

# Testbench of the patched copy on its RTL, with coverage and mutants
eco_bench: $(ECO_DIR)/bench.ok

$(ECO_DIR)/bench.ok: $(ECO_SRC)/done $(ECO_CONFIG) eco/design.json signoff/$(DESIGN).limits.toml
	signoff run $(ECO_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(ECO_DIR)/signoff_bench
	touch $@

eco_read_views:
	$(MAKE) --no-print-directory read_views READ_VIEWS_FROM=$(ECO_RELEASE_DIR) READ_DIR=$(ECO_DIR)/read_views

# Each product's own run of this Makefile reads this file too. In 1.3's run
# BUILD is ECO_DIR, and the stages' own rules make the files of
# build/eco/synth, layout, views, checks and equiv, so what follows is read
# in the first run alone.
ifeq ($(GRADE_SETTINGS),)

# Chain order of 1.3 against 1.2's, whose scan view is taken from release
# 1.3's commit
ECO_SCAN_BASE := dace4ba

# 1.3's own run. Its macro power report takes 1.2's sign-off as the one
# before.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) SIGNOFF_BUILD=$(BUILD) THREADS=$(THREADS) \
  DESIGN_JSON=eco/design.json CONFIG=$(ECO_CONFIG) GRADE_SETTINGS=eco/config.mk RELEASE_DIR=$(ECO_RELEASE_DIR) \
  ECO_DIR=$(ECO_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SCAN_BASE=$(ECO_SCAN_BASE) RELEASE_EXTRA=$(DESIGN).v \
  MACRO_POWER_BEFORE=$(SIGNOFF_OUT)

.PHONY: eco_checks

eco_%: $(ECO_SRC)/done FORCE
	$(ECO_MAKE) $*

# The pattern above also matches a file whose name starts with eco_, and
# would hand the script to the run for 1.3 as a target
scripts/eco_tree.py: ;

# Own checks on 1.3's netlist and layout, and the checks of a product that
# takes 1.2's place
eco_checks: eco_own_checks $(ECO_DIR)/checks/same_abstract.ok $(ECO_DIR)/checks/clock_arrival.ok

$(eval $(call drop_in_checks,$(ECO_DIR),ECO_MAKE,$(ECO_SIGNOFF_OUT)))

endif

# srstx build and checks

DESIGN  := srstx
CONFIG  := signoff/$(DESIGN).toml
DESIGN_JSON := design.json
THREADS := 4
BUILD   := build

SYNTH_DIR := $(BUILD)/synth
export LAYOUT_DIR := $(BUILD)/layout
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SDC_FILE := constraints/srstx_func.sdc
export NUM_CORES := $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')

# SS timing views for synthesis and equivalence: LVT first, since the first
# file sets the units, then SLVT, the RVT buffers for the port driver, and
# the macros last.
MACRO_LIBS  := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TIMING_LIBS := $(filter-out $(MACRO_LIBS),$(SLOW_LIB_FILES)) $(DRIVER_LIB_FILES) $(MACRO_LIBS)

.DELETE_ON_ERROR:
.PHONY: all ci tools model bench synth floorplan scan_swap pdn scan_stitch place \
  layout_check equiv early floorplan_check clean FORCE

all: ci

ci: tools model bench synth place layout_check equiv early floorplan_check

# Tools and PDK that the machine provides
tools:
	$(check_tools)
	command -v signoff > /dev/null
	test -d $(PLATFORM_DIR)/lib/NLDM

# Content stamps. A stamp lists the checksums of a stage's inputs and its
# settings, and is rewritten only when they change, so a stage reruns on a
# change of content and not of date.
define stamp
@mkdir -p $(@D)
@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Reference model
MODEL_SOURCES := $(wildcard model/*.py model/tests/*.py)

model: $(BUILD)/model/tests.ok

$(BUILD)/model/inputs.sha: $(MODEL_SOURCES) FORCE
	$(call stamp)

$(BUILD)/model/tests.ok: $(BUILD)/model/inputs.sha
	python3 -m unittest discover -s model/tests -t .
	touch $@

# Testbench on the RTL
BENCH_SOURCES := $(DESIGN_JSON) $(RTL) $(CONFIG) signoff/$(DESIGN).limits.toml $(shell find tb tests -type f 2>/dev/null)

bench: $(BUILD)/signoff/bench.ok

$(BUILD)/signoff/bench.sha: $(BENCH_SOURCES) FORCE
	$(call stamp)

$(BUILD)/signoff/bench.ok: $(BUILD)/signoff/bench.sha
	signoff run $(CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench
	touch $@

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(DESIGN_JSON) $(RTL) $(SDC_FILE) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TIMING_LIBS) $(DONT_USE_CELLS) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(synthesize)

# Layout to placement. Each stage reads the one before it from LAYOUT_DIR,
# and depends on its own script and on every file of flow/ that is no stage.
STAGE_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/scan_stitch.tcl flow/place.tcl
LAYOUT_COMMON := $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*)) $(SDC_FILE) tools/tools.mk

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan_swap: $(LAYOUT_DIR)/2_scan_swap.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
scan_stitch: $(LAYOUT_DIR)/4_scan_stitch.odb
place: $(LAYOUT_DIR)/5_place.odb

$(LAYOUT_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/2_scan_swap.sha: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/3_pdn.sha: $(LAYOUT_DIR)/2_scan_swap.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/4_scan_stitch.sha: $(LAYOUT_DIR)/3_pdn.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/5_place.sha: $(LAYOUT_DIR)/4_scan_stitch.odb flow/place.tcl $(LAYOUT_COMMON) FORCE

$(LAYOUT_DIR)/%.sha:
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(LAYOUT_DIR)/check.sha: $(LAYOUT_DIR)/5_place.odb scripts/check_layout.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/floorplan_check.sha: $(LAYOUT_DIR)/5_place.def scripts/check_floorplan.py flow/config.mk FORCE

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha
	$(call layout_stage,flow/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).tcl,$(LAYOUT_DIR)/$*.log)

$(LAYOUT_DIR)/5_place.def $(LAYOUT_DIR)/5_place.v: $(LAYOUT_DIR)/5_place.odb
	test -s $@

# Checks on the placed layout: constraints, macros and supplies
layout_check: $(LAYOUT_DIR)/check.ok

$(LAYOUT_DIR)/check.ok: export CHECK_DB = $(LAYOUT_DIR)/5_place.odb
$(LAYOUT_DIR)/check.ok: $(LAYOUT_DIR)/check.sha
	$(call layout_stage,scripts/check_layout.tcl,$(LAYOUT_DIR)/check.log)
	touch $@

# Equivalence of the placed netlist, with scan, against the RTL
equiv: $(BUILD)/equiv/passed

$(BUILD)/equiv/inputs.sha: $(LAYOUT_DIR)/5_place.v $(SYNTH_NETLIST) $(DESIGN_JSON) $(RTL) \
  tools/equiv.sh tools/equiv.yaml tools/strip_ports.py FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TIMING_LIBS))

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha
	$(call check_equivalence,$(LAYOUT_DIR)/5_place.v,$(BUILD)/equiv/run)
	touch $@

# Early sign-off of the placed layout's constraints and taps
early: $(BUILD)/signoff/early.ok

$(BUILD)/signoff/early.sha: $(LAYOUT_DIR)/5_place.def $(CONFIG) constraints/srstx_shift.sdc $(SDC_FILE) FORCE
	$(call stamp)

$(BUILD)/signoff/early.ok: $(BUILD)/signoff/early.sha
	signoff run $(CONFIG) -D build=$(BUILD) -j $(THREADS) --early $(LAYOUT_DIR)/5_place.def --out $(BUILD)/signoff/early
	touch $@

# Floorplan and scan targets on the placed layout
floorplan_check: $(LAYOUT_DIR)/floorplan_check.ok

$(LAYOUT_DIR)/floorplan_check.ok: $(LAYOUT_DIR)/floorplan_check.sha
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_place.def
	touch $@

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/equiv $(BUILD)/model $(BUILD)/signoff/bench* $(BUILD)/signoff/early*

# srstx build and checks

DESIGN  := srstx
CONFIG  := signoff/$(DESIGN).toml
DESIGN_JSON := design.json
THREADS := 4
BUILD   := build

SYNTH_DIR := $(BUILD)/synth
export LAYOUT_DIR := $(BUILD)/layout
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
# Constraints of each mode, named <prefix>_func.sdc, _shift.sdc, _capture.sdc
# and _atspeed.sdc
CONSTRAINTS := constraints/$(DESIGN)
export SDC_FILE := $(CONSTRAINTS)_func.sdc
export CAPTURE_SDC_FILE := $(CONSTRAINTS)_capture.sdc
SHIFT_SDC_FILE := $(CONSTRAINTS)_shift.sdc
ATSPEED_SDC_FILE := $(CONSTRAINTS)_atspeed.sdc
export NUM_CORES := $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
# A product built from the same flow with settings of its own (1.3, the
# 1,200 MHz grade and 1.5) names the file that overrides them.
GRADE_SETTINGS ?=
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif
include tools/tools.mk

# The sign-off configuration's build folder, which a product built in a
# folder of its own below it still names
SIGNOFF_BUILD ?= $(BUILD)

RTL := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')

# SS timing views for synthesis and equivalence: LVT first, since the first
# file sets the units, then SLVT, the RVT buffers for the port driver, and
# the macros last.
MACRO_LIBS  := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TIMING_LIBS := $(filter-out $(MACRO_LIBS),$(SLOW_LIB_FILES)) $(DRIVER_LIB_FILES) $(MACRO_LIBS)

.DELETE_ON_ERROR:
.PHONY: all ci tools model bench synth floorplan scan_swap pdn scan_stitch place cts route eco finish \
  timing gds views picture signoff own_checks \
  layout_check equiv early floorplan_check clean FORCE

all: ci

# CI runs its targets CI_JOBS at a time. Each bench group and the early
# sign-off keeps THREADS processes busy for about 7 minutes, so 3 jobs stay
# within the machine's 15 cores. Every target writes below a folder of its
# own, and -k lets every failure show before make exits non-zero.
CI_JOBS ?= 3
CI_TARGETS := tools model bench synth place layout_check equiv early floorplan_check read_views eco_src eco_bench \
  eco_read_views grade_sdc_check grade_design grade_read_views lp_src lp_design lp_bench lp_read_views doc_names

ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(CI_TARGETS)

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
	signoff run $(CONFIG) -D build=$(SIGNOFF_BUILD) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench
	touch $@

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(DESIGN_JSON) $(RTL) $(SDC_FILE) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TIMING_LIBS) $(DONT_USE_CELLS) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(synthesize)

# Layout. Each stage reads the one before it from LAYOUT_DIR, and depends
# on its own script and on every file of flow/ that is no stage or report.
# The stages after placement load both corners through flow/corners.tcl.
STAGE_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/scan_stitch.tcl flow/place.tcl \
  flow/cts.tcl flow/route.tcl flow/eco.tcl flow/finish.tcl
REPORT_SCRIPTS := flow/corners.tcl flow/timing.tcl flow/view_lib.tcl flow/view_sdc.tcl flow/view_lef.tcl \
  flow/picture.tcl flow/test_trees.tcl
SCAN_SCRIPTS := flow/scan_common.tcl flow/scan_order.tcl
SPARE_SCRIPTS := flow/spares.tcl
TRIAL_SCRIPTS := flow/metal_trial.tcl
ECO_SCRIPTS := $(wildcard flow/metal_eco*.tcl)
EXTRACT_SCRIPT := flow/extract.tcl
LAYOUT_COMMON := $(filter-out $(STAGE_SCRIPTS) $(REPORT_SCRIPTS) $(SCAN_SCRIPTS) $(SPARE_SCRIPTS) $(TRIAL_SCRIPTS) \
  $(ECO_SCRIPTS) $(EXTRACT_SCRIPT),\
  $(wildcard flow/*)) $(SDC_FILE) tools/tools.mk $(GRADE_SETTINGS)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan_swap: $(LAYOUT_DIR)/2_scan_swap.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
scan_stitch: $(LAYOUT_DIR)/4_scan_stitch.odb
place: $(LAYOUT_DIR)/5_place.odb
cts: $(LAYOUT_DIR)/6_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/8_eco.odb
finish: $(LAYOUT_DIR)/9_finish.odb

$(LAYOUT_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/2_scan_swap.sha: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/3_pdn.sha: $(LAYOUT_DIR)/2_scan_swap.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/4_scan_stitch.sha: $(LAYOUT_DIR)/3_pdn.odb flow/scan_stitch.tcl flow/scan_common.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/5_place.sha: $(LAYOUT_DIR)/4_scan_stitch.odb flow/place.tcl $(SPARE_SCRIPTS) $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/6_cts.sha: $(LAYOUT_DIR)/5_place.odb flow/cts.tcl flow/corners.tcl $(SCAN_SCRIPTS) $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/7_route.sha: $(LAYOUT_DIR)/6_cts.odb flow/route.tcl flow/corners.tcl $(CAPTURE_SDC_FILE) $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/8_eco.sha: $(LAYOUT_DIR)/7_route.odb $(LAYOUT_DIR)/7_route.def $(EXTRACT_SCRIPT) flow/eco.tcl flow/corners.tcl \
  $(CAPTURE_SDC_FILE) $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/9_finish.sha: $(LAYOUT_DIR)/8_eco.odb $(LAYOUT_DIR)/8_eco.def $(EXTRACT_SCRIPT) flow/finish.tcl \
  flow/corners.tcl $(LAYOUT_COMMON) FORCE

$(LAYOUT_DIR)/%.sha:
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(LAYOUT_DIR)/check.sha: $(LAYOUT_DIR)/5_place.odb scripts/check_layout.tcl $(LAYOUT_COMMON) FORCE
$(LAYOUT_DIR)/floorplan_check.sha: $(LAYOUT_DIR)/5_place.def scripts/check_floorplan.py flow/config.mk FORCE

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha
	$(call layout_stage,flow/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).tcl,$(LAYOUT_DIR)/$*.log)
	$(if $(ROUTE_NDR_SPACING_CHECK),$(call ndr_spacing_check,$(LAYOUT_DIR)/$*.log,$(LAYOUT_DIR)/$(if $(filter 9_finish,$*),final,$*).def))

$(LAYOUT_DIR)/5_place.def $(LAYOUT_DIR)/5_place.v: $(LAYOUT_DIR)/5_place.odb
	test -s $@

# Parasitics of a routed layout for the last repairs and the final timing,
# extracted by OpenROAD from the layout's DEF. The router's own extraction
# read hold at the macro inputs up to 5.2 ps above sign-off's and setup
# 8.7 ps below it on average (run r16).
EXTRACT_TOOL = openroad -exit -no_splash -threads $(THREADS)

$(LAYOUT_DIR)/7_route.def: $(LAYOUT_DIR)/7_route.odb
	test -s $@

$(LAYOUT_DIR)/8_eco.def: $(LAYOUT_DIR)/8_eco.odb
	test -s $@

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/7_route.spef
$(LAYOUT_DIR)/9_finish.odb: $(LAYOUT_DIR)/8_eco.spef

$(LAYOUT_DIR)/%.spef: $(LAYOUT_DIR)/%.def $(EXTRACT_SCRIPT)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT_TOOL) $(EXTRACT_SCRIPT) > $(LAYOUT_DIR)/$*_extract.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$*_extract.log; exit 1; }

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/9_finish.odb
	test -s $@

# Timing of the final layout on extracted parasitics, one corner a session,
# which also writes each corner's SPEF
CORNERS := SS FF

timing: $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/timing_$(corner).rpt)

$(LAYOUT_DIR)/timing_%.sha: $(LAYOUT_DIR)/9_finish.odb $(LAYOUT_DIR)/final.def $(EXTRACT_SCRIPT) flow/timing.tcl \
  flow/corners.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(THREADS))

$(LAYOUT_DIR)/timing_%.rpt: $(LAYOUT_DIR)/timing_%.sha $(LAYOUT_DIR)/final.spef
	TIMING_CORNER=$* $(call layout_stage,flow/timing.tcl,$(LAYOUT_DIR)/timing_$*.log)
	cat $@

# One set of RC rules serves both corners
$(LAYOUT_DIR)/final_%.spef: $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/timing_%.rpt
	cp $< $@

.SECONDARY: $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/timing_$(corner).sha $(LAYOUT_DIR)/final_$(corner).spef) \
  $(LAYOUT_DIR)/7_route.spef $(LAYOUT_DIR)/8_eco.spef $(LAYOUT_DIR)/final.spef

# GDS: the final DEF streamed with KLayout, with the kit's cell layouts
# merged in. The macros have no layout in the kit and stay black boxes.
gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/merge_gds.py flow/config.mk
	python3 scripts/merge_gds.py --def $< --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --black-box $(MACROS) --out $@

# Hand-off views: LEF, Liberty of the functional and capture modes at SS
# and FF, netlist, SDC of each mode, SPEF and GDS. The Liberty views are
# written from constraints without the port driver, which the model would
# count into every arc. At-speed capture has no Liberty of its own, since
# its paths are functional paths with the functional required times: the
# functional views serve it.
VIEW_DIR := $(BUILD)/views
MODES := func shift capture atspeed
LIB_VIEWS := $(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_capture_$(corner).lib)
VIEWS := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).gds $(addprefix $(VIEW_DIR)/,$(LIB_VIEWS)) \
  $(foreach corner,$(CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc) $(VIEW_DIR)/$(DESIGN)_scan.tsv $(VIEW_DIR)/$(DESIGN)_spares.tsv
VIEW_HEADER := Generated by make views from the routed layout

views: $(VIEWS)

$(VIEW_DIR)/model_%.sdc: $(CONSTRAINTS)_%.sdc
	mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@
	grep -q -E '^\s*set_driving_cell' $<

# Only the corners' names match, so that a Liberty view of another mode
# has no rule, rather than the functional one.
$(foreach corner,$(CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib): \
$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/model_func.sdc $(LAYOUT_DIR)/final_%.spef flow/view_lib.tcl flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	TIMING_CORNER=$* VIEW_SDC=$< VIEW_NAME=$(DESIGN) VIEW_DIR=$(VIEW_DIR) \
	  $(call layout_stage,flow/view_lib.tcl,$(VIEW_DIR)/lib_$*.log)
	$(call replace_header,$@,/* $(VIEW_HEADER) and its $* parasitics */)

# Capture at the tester's rate, with scan_en and both resets timed
$(foreach corner,$(CORNERS),$(VIEW_DIR)/$(DESIGN)_capture_$(corner).lib): \
$(VIEW_DIR)/$(DESIGN)_capture_%.lib: $(VIEW_DIR)/model_capture.sdc $(LAYOUT_DIR)/final_%.spef flow/view_lib.tcl \
  flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	TIMING_CORNER=$* VIEW_SDC=$< VIEW_NAME=$(DESIGN)_capture VIEW_DIR=$(VIEW_DIR) \
	  $(call layout_stage,flow/view_lib.tcl,$(VIEW_DIR)/lib_capture_$*.log)
	$(call replace_header,$@,/* $(VIEW_HEADER) in capture mode and its $* parasitics */)

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(CONSTRAINTS)_%.sdc $(LAYOUT_DIR)/final_SS.spef flow/view_sdc.tcl flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	VIEW_MODE=$* VIEW_MODE_SDC=$< VIEW_DIR=$(VIEW_DIR) $(call layout_stage,flow/view_sdc.tcl,$(VIEW_DIR)/sdc_$*.log)
	$(call replace_header,$@,# $(VIEW_HEADER) and $<)

$(VIEW_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/9_finish.odb flow/view_lef.tcl flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	TIMING_CORNER=SS VIEW_DIR=$(VIEW_DIR) $(call layout_stage,flow/view_lef.tcl,$(VIEW_DIR)/lef.log)
	$(call replace_header,$@,# $(VIEW_HEADER))

# Scan chains in shift order with the polarity of each hop, from which
# the chip's test patterns are made
$(VIEW_DIR)/$(DESIGN)_scan.tsv: $(LAYOUT_DIR)/final.v scripts/scan_chains.py scripts/clock_tree.py scripts/cells.py \
  scripts/check_scan_shift.py scripts/hold_buffers.py scripts/timing_figures.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $< --view $@.new > $(VIEW_DIR)/scan_chains.rst
	mv $@.new $@

# Spare cells with their places, for metal-only changes. The script fails
# on a spare that the later stages removed, resized or rewired.
$(VIEW_DIR)/$(DESIGN)_spares.tsv: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/5_place.def \
  scripts/spares.py scripts/cells.py scripts/clock_tree.py scripts/hold_buffers.py scripts/timing_figures.py flow/config.mk
	mkdir -p $(@D)
	python3 scripts/spares.py --placed $(LAYOUT_DIR)/5_place.def --def $(LAYOUT_DIR)/final.def \
	  --netlist $(LAYOUT_DIR)/final.v --view $@.new > $(VIEW_DIR)/spares.rst
	mv $@.new $@

$(VIEW_DIR)/$(DESIGN)_%.spef: $(LAYOUT_DIR)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Views in the release. LEF, Liberty and SDC are committed in views/, and
# sign-off compares them with the ones just built. GDS, netlist and SPEF
# stay in the build.
RELEASE_DIR := views
.PHONY: release_views read_views
RELEASE_EXTRA ?=
RELEASE_VIEWS := $(DESIGN).lef $(LIB_VIEWS) $(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc) $(DESIGN)_scan.tsv \
  $(DESIGN)_spares.tsv $(RELEASE_EXTRA)

release_views: $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS))
	! grep -n -E '(^|[[:space:]"{(])/[[:alnum:]_.-]+/' $^
	mkdir -p $(RELEASE_DIR)
	cp $^ $(RELEASE_DIR)/

# The committed views read back as the chip reads them: tech LEF, abstract
# and the Liberty of both modes at both corners around a wrapper of the
# block, then the SDC of every mode against the abstract. READ_VIEWS_FROM
# names another folder of views to read.
READ_VIEWS_FROM ?= $(RELEASE_DIR)
READ_DIR := $(BUILD)/read_views
# Functional core period in ps at which the port arcs are read
export READ_VIEWS_CORE_PERIOD ?= 889

read_views: $(READ_DIR)/read_views.log

$(READ_DIR)/read_views.log: $(addprefix $(READ_VIEWS_FROM)/,$(DESIGN).lef $(LIB_VIEWS)) \
  $(foreach mode,$(MODES),$(READ_VIEWS_FROM)/$(DESIGN)_$(mode).sdc) $(PIN_ORDER_FILE) scripts/read_views.tcl \
  scripts/read_sdc_views.py scripts/timing_figures.py FORCE
	mkdir -p $(@D)
	rm -f $@.new
	for mode in func capture; do \
	  READ_VIEWS_MODE=$$mode READ_VIEWS_FROM=$(READ_VIEWS_FROM) READ_DIR=$(@D) \
	    openroad -exit -no_splash -threads $(THREADS) scripts/read_views.tcl >> $@.new 2>&1 \
	    || { grep -v STA-1212 $@.new | tail -20; exit 1; }; \
	done
	python3 scripts/read_sdc_views.py --views $(READ_VIEWS_FROM) --core-period $(READ_VIEWS_CORE_PERIOD) $(MODES) \
	  >> $(@D)/read_views.rpt
	mv $@.new $@
	cat $(@D)/read_views.rpt

# Every image of the documents, and every name in them under a tracked
# folder, against the files that git tracks
.PHONY: doc_names
doc_names:
	python3 scripts/check_doc_names.py README.rst $(wildcard doc/*.rst)

# Picture of the routed layout. The router draws no picture, so OpenROAD
# does it from the DEF.
PICTURE_TOOL = openroad -exit -no_splash -threads $(THREADS)

picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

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

$(BUILD)/signoff/early.sha: $(LAYOUT_DIR)/5_place.def $(CONFIG) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) \
  $(ATSPEED_SDC_FILE) FORCE
	$(call stamp)

$(BUILD)/signoff/early.ok: $(BUILD)/signoff/early.sha
	signoff run $(CONFIG) -D build=$(SIGNOFF_BUILD) -j $(THREADS) --early $(LAYOUT_DIR)/5_place.def --out $(BUILD)/signoff/early
	touch $@

# Floorplan and scan targets on the placed layout
floorplan_check: $(LAYOUT_DIR)/floorplan_check.ok

$(LAYOUT_DIR)/floorplan_check.ok: $(LAYOUT_DIR)/floorplan_check.sha
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_place.def
	touch $@

# Sign-off. From a clean checkout this builds every stage of 1.2 to GDS and
# the hand-off views, then the patched copy with 1.3's layout and views, the
# 1,200 MHz grade's layout and views, and 1.5's. It runs the
# sign-off command over the four configurations, SIGNOFF_JOBS at a time,
# each with its own log next to its output, then the project's own checks on
# the four layouts, and fails if any part failed. A whole run takes tens of GB, so
# nothing else heavy should run beside it.
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
OWN_CHECKS := scripts/check_scan_shift.py scripts/check_reset_x.py scripts/check_clock_skew.py \
  scripts/check_slvt.py scripts/check_utilization.py
CHECK_DIR := $(BUILD)/checks
CHECK_COMMON := scripts/cells.py tools/simulate.sh tools/tools.mk
SIGNOFF_FLAGS ?=
# Sign-off runs side by side. Each takes 10 to 15 GB at its peak, and four
# at once ran out of the machine's 47 GB.
SIGNOFF_JOBS ?= 2

signoff: views eco_views eco_equiv grade_views grade_equiv lp_views lp_equiv
	rm -f $(SIGNOFF_OUT).failed $(ECO_SIGNOFF_OUT).failed $(GRADE_SIGNOFF_OUT).failed $(LP_SIGNOFF_OUT).failed
	mkdir -p $(BUILD)/signoff
	printf '%s\n' $(GRADE_CONFIG):$(GRADE_SIGNOFF_OUT) $(LP_CONFIG):$(LP_SIGNOFF_OUT) $(CONFIG):$(SIGNOFF_OUT) \
	  $(ECO_CONFIG):$(ECO_SIGNOFF_OUT) \
	  | xargs -P $(SIGNOFF_JOBS) -I RUN sh -c 'config=$${1%%:*}; out=$${1#*:}; \
	    signoff run $$config -D build=$(SIGNOFF_BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $$out > $$out.log 2>&1 \
	    || touch $$out.failed' run RUN
	cat $(SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT).log $(GRADE_SIGNOFF_OUT).log $(LP_SIGNOFF_OUT).log
	$(MAKE) --no-print-directory -k own_checks eco_checks grade_checks lp_checks
	test ! -e $(SIGNOFF_OUT).failed
	test ! -e $(ECO_SIGNOFF_OUT).failed
	test ! -e $(GRADE_SIGNOFF_OUT).failed
	test ! -e $(LP_SIGNOFF_OUT).failed

own_checks: $(foreach script,$(OWN_CHECKS),$(CHECK_DIR)/$(basename $(notdir $(script))).ok)

$(CHECK_DIR)/check_scan_shift.ok: $(LAYOUT_DIR)/final.v scripts/check_scan_shift.py scripts/check_scan_shift_tb.sv $(CHECK_COMMON)
	mkdir -p $(@D)
	python3 scripts/check_scan_shift.py --netlist $< --work $(CHECK_DIR)/scan_shift --threads $(THREADS)
	touch $@

$(CHECK_DIR)/check_reset_x.ok: $(LAYOUT_DIR)/final.v scripts/check_reset_x.py scripts/check_reset_x_tb.sv $(CHECK_COMMON)
	mkdir -p $(@D)
	python3 scripts/check_reset_x.py --netlist $< --work $(CHECK_DIR)/reset_x --threads $(THREADS)
	touch $@

$(CHECK_DIR)/check_clock_skew.ok: $(LAYOUT_DIR)/9_finish.odb $(LAYOUT_DIR)/final_SS.spef scripts/check_clock_skew.py \
  scripts/check_clock_skew.tcl $(CHECK_COMMON)
	mkdir -p $(@D)
	python3 scripts/check_clock_skew.py --db $< --spef $(LAYOUT_DIR)/final_SS.spef \
	  $(if $(CTS_EARLY_SINKS),--early-sinks '$(CTS_EARLY_SINKS)') --work $(CHECK_DIR)/clock_skew --threads $(THREADS)
	touch $@

$(CHECK_DIR)/check_slvt.ok: $(LAYOUT_DIR)/final.def scripts/check_slvt.py
	mkdir -p $(@D)
	python3 scripts/check_slvt.py --def $<
	touch $@

$(CHECK_DIR)/check_utilization.ok: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.def scripts/check_utilization.py
	mkdir -p $(@D)
	python3 scripts/check_utilization.py --netlist $(SYNTH_NETLIST) --def $(LAYOUT_DIR)/final.def
	touch $@

# Timing reports of a signed-off build: worst slack by clock and interface
# and the worst paths, quoted from sign-off's timing output, and where the
# hold buffers sit with the hold checks of chosen pins read again at FF
REPORT_DIR := $(BUILD)/reports
.PHONY: reports

reports: $(REPORT_DIR)/timing_figures.rst $(REPORT_DIR)/hold_buffers.rst $(REPORT_DIR)/hold_estimate.rst \
  $(REPORT_DIR)/clock_tree.rst $(REPORT_DIR)/power_parts.rst $(REPORT_DIR)/scan_chains.rst $(REPORT_DIR)/spares.rst \
  $(REPORT_DIR)/test_trees.rst $(REPORT_DIR)/scan_order_diff.rst $(REPORT_DIR)/macro_hold.rst \
  $(REPORT_DIR)/macro_power.rst

# Chain order of this build against that of an earlier release, whose
# committed scan view is taken from the repository's history
SCAN_BASE ?= 9e086e1

$(REPORT_DIR)/scan_order_diff.rst: $(VIEW_DIR)/$(DESIGN)_scan.tsv scripts/scan_order_diff.py
	mkdir -p $(@D)
	git show $(SCAN_BASE):views/$(DESIGN)_scan.tsv > $(REPORT_DIR)/scan_base.tsv
	python3 scripts/scan_order_diff.py --old $(REPORT_DIR)/scan_base.tsv --new $< > $@.new
	mv $@.new $@

# Trees of scan_en and the reset pins in capture, at each corner
$(REPORT_DIR)/test_trees.rst: $(foreach corner,$(CORNERS),$(REPORT_DIR)/test_trees_$(corner).rpt)
	cat $^ > $@

$(REPORT_DIR)/test_trees_%.rpt: $(LAYOUT_DIR)/final_%.spef flow/test_trees.tcl flow/corners.tcl $(CAPTURE_SDC_FILE)
	mkdir -p $(@D)
	TIMING_CORNER=$* $(call layout_stage,flow/test_trees.tcl,$(REPORT_DIR)/test_trees_$*.log)
	cp $(LAYOUT_DIR)/test_trees_$*.rpt $@

$(REPORT_DIR)/timing_figures.rst: $(SIGNOFF_OUT)/report.json scripts/timing_figures.py
	mkdir -p $(@D)
	python3 scripts/timing_figures.py --signoff-dir $(SIGNOFF_OUT) --paths > $@.new
	mv $@.new $@

$(REPORT_DIR)/hold_buffers.rst: $(SIGNOFF_OUT)/report.json $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_FF.spef \
  scripts/hold_buffers.py scripts/hold_buffers.tcl scripts/timing_figures.py flow/corners.tcl
	mkdir -p $(@D)
	python3 scripts/hold_buffers.py --layout-dir $(LAYOUT_DIR) --signoff-dir $(SIGNOFF_OUT) --checks \
	  --work $(REPORT_DIR)/hold_buffers --threads $(THREADS) > $@.new
	mv $@.new $@

$(REPORT_DIR)/hold_estimate.rst: $(SIGNOFF_OUT)/report.json $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/timing_FF.rpt \
  scripts/hold_estimate.py scripts/hold_buffers.py scripts/timing_figures.py
	mkdir -p $(@D)
	python3 scripts/hold_estimate.py --layout-dir $(LAYOUT_DIR) --signoff-dir $(SIGNOFF_OUT) > $@.new
	mv $@.new $@

# Hold at the macro inputs at FF, the flow's timing of the final layout
# against sign-off's, with each macro's clock offset
$(REPORT_DIR)/macro_hold.rst: $(SIGNOFF_OUT)/report.json $(LAYOUT_DIR)/9_finish.odb $(LAYOUT_DIR)/final.spef \
  scripts/macro_hold.py scripts/macro_hold.tcl scripts/timing_figures.py flow/corners.tcl
	mkdir -p $(@D)
	python3 scripts/macro_hold.py --layout-dir $(LAYOUT_DIR) --signoff-dir $(SIGNOFF_OUT) \
	  --work $(REPORT_DIR)/macro_hold > $@.new
	mv $@.new $@

# Each macro's enable duty and power at the workload, against release 1.3's
MACRO_POWER_BEFORE ?= $(SIGNOFF_BUILD)/signoff/$(DESIGN)_eco

$(REPORT_DIR)/macro_power.rst: $(SIGNOFF_OUT)/report.json $(MACRO_POWER_BEFORE)/report.json scripts/macro_power.py \
  scripts/cells.py scripts/timing_figures.py
	mkdir -p $(@D)
	python3 scripts/macro_power.py --before $(MACRO_POWER_BEFORE) --after $(SIGNOFF_OUT) > $@.new
	mv $@.new $@

$(REPORT_DIR)/clock_tree.rst: $(LAYOUT_DIR)/final.v scripts/clock_tree.py scripts/hold_buffers.py
	mkdir -p $(@D)
	python3 scripts/clock_tree.py --netlist $< > $@.new
	mv $@.new $@

$(REPORT_DIR)/power_parts.rst: $(SIGNOFF_OUT)/report.json $(LAYOUT_DIR)/final.v scripts/power_parts.py \
  scripts/clock_tree.py scripts/hold_buffers.py scripts/cells.py scripts/timing_figures.py $(CONFIG)
	mkdir -p $(@D)
	python3 scripts/power_parts.py --signoff-dir $(SIGNOFF_OUT) --netlist $(LAYOUT_DIR)/final.v --config $(CONFIG) > $@.new
	mv $@.new $@

$(REPORT_DIR)/scan_chains.rst: $(VIEW_DIR)/$(DESIGN)_scan.tsv
	mkdir -p $(@D)
	cp $(VIEW_DIR)/scan_chains.rst $@

$(REPORT_DIR)/spares.rst: $(VIEW_DIR)/$(DESIGN)_spares.tsv
	mkdir -p $(@D)
	cp $(VIEW_DIR)/spares.rst $@

# Trial metal-only change on a scratch copy of the routed layout. One spare
# flop is clocked from the nearest clk_core leaf, joins scan_en and a chain,
# and takes D from a spare gate of its cluster. Sign-off's frozen check
# holds the base layers to the final layout, and the shift check runs
# through the chain that now holds the spare.
METAL_TRIAL_DIR := $(BUILD)/metal_trial
METAL_TRIAL_CONFIG := signoff/$(DESIGN)_metal_trial.toml
export METAL_TRIAL_SPARE ?= spare_22_SDFHx1_0
export METAL_TRIAL_GATE ?= NAND2x1_0
.PHONY: metal_trial metal_trial_checks

metal_trial: $(METAL_TRIAL_DIR)/metal_trial.odb

$(METAL_TRIAL_DIR)/metal_trial.odb: $(LAYOUT_DIR)/9_finish.odb flow/metal_trial.tcl flow/corners.tcl flow/scan_common.tcl \
  $(LAYOUT_COMMON)
	mkdir -p $(@D)
	LAYOUT_DIR=$(@D) METAL_TRIAL_START=$< $(call layout_stage,flow/metal_trial.tcl,$(@D)/metal_trial.log)

$(METAL_TRIAL_DIR)/metal_trial.def $(METAL_TRIAL_DIR)/metal_trial.v: $(METAL_TRIAL_DIR)/metal_trial.odb
	test -s $@

metal_trial_checks: $(METAL_TRIAL_DIR)/metal_trial.def $(METAL_TRIAL_DIR)/metal_trial.v $(LAYOUT_DIR)/final.def \
  $(METAL_TRIAL_CONFIG) scripts/check_scan_shift.py
	rm -f $(METAL_TRIAL_DIR)/checks.failed
	signoff run $(METAL_TRIAL_CONFIG) -D build=$(SIGNOFF_BUILD) -j $(THREADS) --only frozen --out $(METAL_TRIAL_DIR)/signoff \
	  || touch $(METAL_TRIAL_DIR)/checks.failed
	python3 scripts/check_scan_shift.py --netlist $(METAL_TRIAL_DIR)/metal_trial.v --work $(METAL_TRIAL_DIR)/scan_shift \
	  --threads $(THREADS) || touch $(METAL_TRIAL_DIR)/checks.failed
	test ! -e $(METAL_TRIAL_DIR)/checks.failed

# A script of one's own on the router with the layout's settings, to read a
# stage's database: make layout_script SCRIPT=file.tcl
.PHONY: layout_script
layout_script:
	test -n "$(SCRIPT)"
	$(LAYOUT_TOOL) $(SCRIPT)

# Own checks of a product that takes 1.2's place in the chip, built in
# folder $(1) by the make command in variable $(2) and signed off in $(3).
# Its abstract must be 1.2's, and its mean clock arrival at every corner
# within 5 ps of release 1.0's, which the chip's tree is balanced against.
define drop_in_checks
$(1)/checks/same_abstract.ok: $(1)/views/$(DESIGN).lef $(RELEASE_DIR)/$(DESIGN).lef
	mkdir -p $$(@D)
	cmp $$^
	touch $$@

$(1)/views/$(DESIGN).lef: FORCE
	$$($(2)) $$@

$(1)/checks/clock_arrival.ok: $(3)/report.json scripts/check_clock_arrival.py scripts/timing_figures.py
	mkdir -p $$(@D)
	python3 scripts/check_clock_arrival.py --signoff-dir $(3) --name $(notdir $(3)) > $$(@D)/clock_arrival.rst \
	  || { cat $$(@D)/clock_arrival.rst; exit 1; }
	cat $$(@D)/clock_arrival.rst
	touch $$@
endef

include eco/eco.mk
ifeq ($(GRADE_SETTINGS),)
include grade/grade.mk
include lp/lp.mk
endif

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/equiv $(BUILD)/model $(BUILD)/signoff/bench* $(BUILD)/signoff/early* \
	  $(VIEW_DIR) $(CHECK_DIR) $(SIGNOFF_OUT) $(ECO_DIR) $(ECO_SIGNOFF_OUT) $(GRADE_BUILD) $(GRADE_SIGNOFF_OUT) \
	  $(LP_BUILD) $(LP_SIGNOFF_OUT)

# Release 1.3: the functional change of eco/ made in metal on release 1.2's
# routed layout. 1.2's RTL, tests, flow and views stay as they are, so the
# stages above rebuild 1.2's database. The patches of eco/ are applied to a
# copy of the sources, which is synthesized and tested as the new reference,
# and a scripted stage joins spare cells of 1.2's layout to make the change.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_eco
ECO_RELEASE_DIR := eco/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

# Final DEF of release 1.2 (run r17). The change is made on this layout
# only, so the stage stops if the rebuilt one differs.
ECO_BASE_SHA256 := 0d8027430fd315db46b25dc6b11842b68ec49399219c132fd766f463883cb08b

# Layers that keep 1.2's masks, as the ECO's sign-off configuration holds them
ECO_FROZEN_LAYERS := V5 M6 V6 M7 V7 M8 V8 M9 V9

ECO_RTL = $(shell python3 -c 'import json; print(*json.load(open("eco/design.json"))["files"])')
ECO_SOURCES := $(shell git ls-files rtl model tb tests design.json 2>/dev/null)

.PHONY: eco_src eco_bench eco_synth eco_equiv eco_layout eco_views eco_release_views eco_read_views eco_picture \
  eco_own_checks eco_reports

# Patched copy of the sources, its regenerated cases and their differences
# from 1.2's
eco_src: $(ECO_SRC)/done

$(ECO_DIR)/src.sha: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_tree.py FORCE
	$(call stamp)

$(ECO_SRC)/done: $(ECO_DIR)/src.sha
	python3 scripts/eco_tree.py --out $(ECO_SRC) --report $(ECO_DIR)/cases.rst
	touch $@

# Testbench of the patched copy on its RTL, with coverage and mutants
eco_bench: $(ECO_DIR)/bench.ok

$(ECO_DIR)/bench.ok: $(ECO_SRC)/done $(ECO_CONFIG) eco/design.json signoff/$(DESIGN).limits.toml
	signoff run $(ECO_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(ECO_DIR)/signoff_bench
	touch $@

# Synthesis of the patched copy: the netlist of record of 1.3
eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO_RTL): $(ECO_SRC)/done ;

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_RTL) $(SDC_FILE) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(TOOL_VERSIONS) $(TIMING_LIBS) $(DONT_USE_CELLS) $(THREADS))

$(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL = $(ECO_RTL)
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	$(synthesize)

# Equivalence of the patched synthesis and of the ECO's netlist with the
# patched RTL: $(1) the netlist, $(2) the folder
define check_eco_equivalence
EQUIV_TOP=$(DESIGN) EQUIV_RTL='$(ECO_RTL)' EQUIV_LIBS='$(TIMING_LIBS)' EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages \
  EQUIV_THREADS=$(THREADS) tools/equiv.sh $(1) $(2)
endef

eco_equiv: $(ECO_DIR)/equiv/synth.passed $(ECO_DIR)/equiv/layout.passed

$(ECO_DIR)/equiv/synth.passed: $(ECO_SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml tools/strip_ports.py
	$(call check_eco_equivalence,$<,$(ECO_DIR)/equiv/synth)
	touch $@

$(ECO_DIR)/equiv/layout.passed: $(ECO_LAYOUT)/final.v $(ECO_SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml \
  tools/strip_ports.py
	$(call check_eco_equivalence,$<,$(ECO_DIR)/equiv/layout)
	touch $@

# The metal-only change on 1.2's routed database
eco_layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final_SS.spef $(ECO_LAYOUT)/final_FF.spef

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/9_finish.odb: $(ECO_LAYOUT)/done
	test -s $@

# The stage joins the spares in a session on 1.2's database, routes the
# changed nets alone in a scratch session in which every other net is held
# as fixed shapes, splices their wiring into the layout and checks it.
$(ECO_LAYOUT)/done: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/9_finish.odb $(ECO_SCRIPTS) flow/corners.tcl \
  $(LAYOUT_COMMON) scripts/eco_splice.py scripts/eco_layout_diff.py
	echo '$(ECO_BASE_SHA256)  $(LAYOUT_DIR)/final.def' | sha256sum --check --status \
	  || { echo "$(LAYOUT_DIR)/final.def is not release 1.2's final DEF"; exit 1; }
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_START_DB=$(LAYOUT_DIR)/9_finish.odb \
	  $(call layout_stage,flow/metal_eco.tcl,$(ECO_LAYOUT)/metal_eco.log)
	LAYOUT_DIR=$(ECO_LAYOUT) $(call layout_stage,flow/metal_eco_route.tcl,$(ECO_LAYOUT)/metal_eco_route.log)
	python3 scripts/eco_splice.py --patched $(ECO_LAYOUT)/eco_patched.def --routed $(ECO_LAYOUT)/eco_routed.def \
	  --nets $(ECO_LAYOUT)/eco_nets.txt --tech-lef $(TECH_LEF) --out $(ECO_LAYOUT)/eco_spliced.def
	LAYOUT_DIR=$(ECO_LAYOUT) $(call layout_stage,flow/metal_eco_finish.tcl,$(ECO_LAYOUT)/metal_eco_finish.log)
	python3 scripts/eco_layout_diff.py --before $(LAYOUT_DIR)/final.def --after $(ECO_LAYOUT)/final.def \
	  --tech-lef $(TECH_LEF) --nets-out $(ECO_LAYOUT)/eco_nets_changed.tsv \
	  --layers-out $(ECO_LAYOUT)/eco_layers_changed.tsv --frozen-layers $(ECO_FROZEN_LAYERS) --keep-base
	touch $@

$(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.def $(EXTRACT_SCRIPT)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT_TOOL) $(EXTRACT_SCRIPT) > $(ECO_LAYOUT)/final_extract.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final_extract.log; exit 1; }

$(ECO_LAYOUT)/final_%.spef: $(ECO_LAYOUT)/final.spef
	cp $< $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def scripts/merge_gds.py flow/config.mk
	python3 scripts/merge_gds.py --def $< --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --black-box $(MACROS) --out $@

# Hand-off views of 1.3, built from the ECO's database as 1.2's are from its
# own. LEF and scan view must come out as 1.2's.
ECO_VIEW_HEADER := Generated by make eco_views from the ECO layout
ECO_VIEWS := $(ECO_VIEW_DIR)/$(DESIGN).lef $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_VIEW_DIR)/$(DESIGN).gds \
  $(addprefix $(ECO_VIEW_DIR)/,$(LIB_VIEWS)) $(foreach corner,$(CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(MODES),$(ECO_VIEW_DIR)/$(DESIGN)_$(mode).sdc) $(ECO_VIEW_DIR)/$(DESIGN)_scan.tsv \
  $(ECO_VIEW_DIR)/$(DESIGN)_spares.tsv

eco_views: $(ECO_VIEWS)

$(foreach corner,$(CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_capture_$(corner).lib): \
$(ECO_VIEW_DIR)/$(DESIGN)_capture_%.lib: $(VIEW_DIR)/model_capture.sdc $(ECO_LAYOUT)/final_%.spef \
  $(ECO_LAYOUT)/9_finish.odb flow/view_lib.tcl flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) TIMING_CORNER=$* VIEW_SDC=$< VIEW_NAME=$(DESIGN)_capture VIEW_DIR=$(@D) \
	  $(call layout_stage,flow/view_lib.tcl,$(@D)/lib_capture_$*.log)
	$(call replace_header,$@,/* $(ECO_VIEW_HEADER) in capture mode and its $* parasitics */)

$(foreach corner,$(CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib): \
$(ECO_VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/model_func.sdc $(ECO_LAYOUT)/final_%.spef $(ECO_LAYOUT)/9_finish.odb \
  flow/view_lib.tcl flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) TIMING_CORNER=$* VIEW_SDC=$< VIEW_NAME=$(DESIGN) VIEW_DIR=$(@D) \
	  $(call layout_stage,flow/view_lib.tcl,$(@D)/lib_$*.log)
	$(call replace_header,$@,/* $(ECO_VIEW_HEADER) and its $* parasitics */)

$(ECO_VIEW_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(ECO_LAYOUT)/final_SS.spef $(ECO_LAYOUT)/9_finish.odb \
  flow/view_sdc.tcl flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) VIEW_MODE=$* VIEW_MODE_SDC=$< VIEW_DIR=$(@D) \
	  $(call layout_stage,flow/view_sdc.tcl,$(@D)/sdc_$*.log)
	$(call replace_header,$@,# $(ECO_VIEW_HEADER) and $<)

$(ECO_VIEW_DIR)/$(DESIGN).lef: $(ECO_LAYOUT)/9_finish.odb flow/view_lef.tcl flow/corners.tcl tools/tools.mk
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) TIMING_CORNER=SS VIEW_DIR=$(@D) $(call layout_stage,flow/view_lef.tcl,$(@D)/lef.log)
	$(call replace_header,$@,# $(VIEW_HEADER))

$(ECO_VIEW_DIR)/$(DESIGN)_scan.tsv: $(ECO_LAYOUT)/final.v scripts/scan_chains.py scripts/clock_tree.py scripts/cells.py \
  scripts/check_scan_shift.py scripts/hold_buffers.py scripts/timing_figures.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $< --view $@.new > $(@D)/scan_chains.rst
	mv $@.new $@

# Spares of the ECO layout, the used ones with what each now does. The
# script fails on a spare that moved or changed, on an unused one that is
# no longer tied and on a used one wired otherwise than the stage reports.
$(ECO_VIEW_DIR)/$(DESIGN)_spares.tsv: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/done \
  views/$(DESIGN)_spares.tsv scripts/eco_spares.py scripts/spares.py scripts/cells.py scripts/clock_tree.py \
  scripts/hold_buffers.py scripts/timing_figures.py
	mkdir -p $(@D)
	python3 scripts/eco_spares.py --base-view views/$(DESIGN)_spares.tsv --def $(ECO_LAYOUT)/final.def \
	  --netlist $(ECO_LAYOUT)/final.v --used $(ECO_LAYOUT)/eco_spares_used.tsv --view $@.new > $(@D)/spares.rst
	mv $@.new $@

$(ECO_VIEW_DIR)/$(DESIGN)_%.spef: $(ECO_LAYOUT)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEW_DIR)/$(DESIGN).v: $(ECO_LAYOUT)/final.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEW_DIR)/$(DESIGN).gds: $(ECO_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Views of 1.3 in the release, committed in eco/views and compared by the
# ECO's sign-off. The abstract and the scan order are 1.2's.
eco_release_views: $(addprefix $(ECO_VIEW_DIR)/,$(RELEASE_VIEWS))
	! grep -n -E '(^|[[:space:]"{(])/[[:alnum:]_.-]+/' $^
	cmp $(ECO_VIEW_DIR)/$(DESIGN).lef $(RELEASE_DIR)/$(DESIGN).lef
	cmp $(ECO_VIEW_DIR)/$(DESIGN)_scan.tsv $(RELEASE_DIR)/$(DESIGN)_scan.tsv
	mkdir -p $(ECO_RELEASE_DIR)
	cp $^ $(ECO_RELEASE_DIR)/

eco_read_views:
	$(MAKE) --no-print-directory read_views READ_VIEWS_FROM=$(ECO_RELEASE_DIR) READ_DIR=$(ECO_DIR)/read_views

# Own checks on the ECO's netlist and layout
ECO_OWN_CHECKS := check_scan_shift check_reset_x check_clock_skew check_slvt check_utilization same_abstract

eco_own_checks: $(foreach check,$(ECO_OWN_CHECKS),$(ECO_CHECK_DIR)/$(check).ok)

$(ECO_CHECK_DIR)/check_scan_shift.ok: $(ECO_LAYOUT)/final.v scripts/check_scan_shift.py scripts/check_scan_shift_tb.sv \
  $(CHECK_COMMON)
	mkdir -p $(@D)
	python3 scripts/check_scan_shift.py --netlist $< --work $(ECO_CHECK_DIR)/scan_shift --threads $(THREADS)
	touch $@

$(ECO_CHECK_DIR)/check_reset_x.ok: $(ECO_LAYOUT)/final.v scripts/check_reset_x.py scripts/check_reset_x_tb.sv \
  $(CHECK_COMMON)
	mkdir -p $(@D)
	python3 scripts/check_reset_x.py --netlist $< --work $(ECO_CHECK_DIR)/reset_x --threads $(THREADS)
	touch $@

$(ECO_CHECK_DIR)/check_clock_skew.ok: $(ECO_LAYOUT)/9_finish.odb $(ECO_LAYOUT)/final_SS.spef scripts/check_clock_skew.py \
  scripts/check_clock_skew.tcl $(CHECK_COMMON)
	mkdir -p $(@D)
	python3 scripts/check_clock_skew.py --db $< --spef $(ECO_LAYOUT)/final_SS.spef \
	  --work $(ECO_CHECK_DIR)/clock_skew --threads $(THREADS)
	touch $@

$(ECO_CHECK_DIR)/check_slvt.ok: $(ECO_LAYOUT)/final.def scripts/check_slvt.py
	mkdir -p $(@D)
	python3 scripts/check_slvt.py --def $<
	touch $@

$(ECO_CHECK_DIR)/check_utilization.ok: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/final.def scripts/check_utilization.py
	mkdir -p $(@D)
	python3 scripts/check_utilization.py --netlist $(ECO_SYNTH_NETLIST) --def $(ECO_LAYOUT)/final.def
	touch $@

# The abstract handed to the chip stays 1.2's
$(ECO_CHECK_DIR)/same_abstract.ok: $(ECO_VIEW_DIR)/$(DESIGN).lef $(ECO_VIEW_DIR)/$(DESIGN)_scan.tsv
	mkdir -p $(@D)
	cmp $(ECO_VIEW_DIR)/$(DESIGN).lef $(RELEASE_DIR)/$(DESIGN).lef
	cmp $(ECO_VIEW_DIR)/$(DESIGN)_scan.tsv $(RELEASE_DIR)/$(DESIGN)_scan.tsv
	touch $@

# Reports of 1.3 against 1.2: the change's endpoints from both sign-off runs
eco_reports: $(ECO_DIR)/reports/endpoints.rst

$(ECO_DIR)/reports/endpoints.rst: $(SIGNOFF_OUT)/report.json $(ECO_SIGNOFF_OUT)/report.json scripts/eco_endpoints.py
	mkdir -p $(@D)
	python3 scripts/eco_endpoints.py --before $(SIGNOFF_OUT) --after $(ECO_SIGNOFF_OUT) > $@.new
	mv $@.new $@

# Picture of the ECO's region, with the rerouted nets and the used spares
# highlighted, drawn by OpenROAD from the DEF
ECO_PICTURE_AREA ?= 176 0 207.36 42

eco_picture: $(ECO_LAYOUT)/eco_region.png

$(ECO_LAYOUT)/eco_region.png: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/done scripts/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=$(ECO_LAYOUT)/eco_nets_changed.tsv \
	  PICTURE_SPARES=$(ECO_LAYOUT)/eco_spares_used.tsv PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_RESOLUTION=0.03 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) scripts/eco_picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/picture.log; exit 1; }

# Tool commands, their options and their messages, read by the Makefile

TOOLS := gatesyn laypnr eqcheck poppy
TOOL_VERSIONS := $(shell for tool in $(TOOLS); do $$tool --version 2>&1 | head -1; done)

define check_tools
for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; done
endef

# Synthesis

# Warnings that stop the flow: a constraint that fails or names nothing,
# an unclocked register and a port without a delay.
SYNTH_FAULTS := \[SDC-002\]|\[SDC-003\]|\[SDC-006\]

define synthesize
rm -rf $(SYNTH_DIR)/stages
SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN) SYNTH_RTL='$(RTL)' SYNTH_LIBS='$(TIMING_LIBS)' \
  SYNTH_LEFS='$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)' SYNTH_SDC=$(SDC_FILE) \
  SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
! grep -E '$(SYNTH_FAULTS)' $(SYNTH_DIR)/synth.log
grep -E '\[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log || true
cat $(SYNTH_DIR)/units.txt
endef

# Layout. A stage runs one script of flow/ on the router, $(1) the script and
# $(2) its log. A constraint that names nothing only warns there, so the log
# is searched for those warnings.
LAYOUT_FAULTS := not found\.|does nothing

define layout_stage
$(LAYOUT_TOOL) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
! grep -E '$(LAYOUT_FAULTS)' $(2)
endef

LAYOUT_TOOL = laypnr -exit -no_splash -threads $(THREADS)

# The router's warning that the spacing of a non-default rule was not kept
# at some places. A product that sets ROUTE_NDR_SPACING_CHECK fails a stage
# whose log has it, after scripts/ndr_spacing.py has listed each place of
# the stage's DEF: $(1) the log, $(2) the DEF.
ROUTE_NDR_WARNING := \[WARNING DRT-9920\]

define ndr_spacing_check
if grep -E '$(ROUTE_NDR_WARNING)' $(1); then \
  python3 scripts/ndr_spacing.py --fail $(2) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS); exit 1; \
fi
endef

# The router opens every file that it writes with a line naming itself. A
# view written by a stage, $(1), gets the line $(2) in its place, and fails
# if the router's line is missing or a tool is named anywhere else in it.
define replace_header
head -1 $(1) | grep -q -E '^(#|/\*) generated-by: laypnr '
{ echo '$(2)'; tail -n +2 $(1); } > $(1).new
mv $(1).new $(1)
! grep -n -i $(foreach tool,$(TOOLS),-e $(tool)) $(1)
endef

# Hold repair pads only the ends that miss its margin. By default the
# router also keeps slack in hand at ends that meet it, which made four
# times the hold buffers on one placement.
export HOLD_TOOL_ARGS = -hold_missed_only

# Bounds of the clock tree builder, in the router's own options. Without a
# skew bound it spends skew on timing.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Equivalence of a netlist with the RTL: $(1) the netlist, $(2) the folder
define check_equivalence
EQUIV_TOP=$(DESIGN) EQUIV_RTL='$(RTL)' EQUIV_LIBS='$(TIMING_LIBS)' EQUIV_STAGES=$(SYNTH_DIR)/stages \
  EQUIV_THREADS=$(THREADS) tools/equiv.sh $(1) $(2)
endef

# Layout settings of srstx, by stage

# Design and stage files
export DESIGN_NAME      = srstx
export PLATFORM         = asap7
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST   ?= build/synth/srstx.v
export SDC_FILE        ?= constraints/srstx_func.sdc
export LAYOUT_DIR      ?= build/layout
export NUM_CORES       ?= 4

# Kit views, used in place
CELL_VTS                = L SL
LIB_VTS                 = LVT SLVT
MACROS                  = fakeram_256x64 fakeram7_128x64
export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF           = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS  = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export SLOW_LIB_FILES   = $(foreach vt,$(LIB_VTS),\
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                          $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export DRIVER_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES   = $(foreach vt,$(LIB_VTS),\
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
                          $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export FAST_DRIVER_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SS_LIB_FILES     = $(SLOW_LIB_FILES)
export SS_DRIVER_LIB_FILES = $(DRIVER_LIB_FILES)
export FF_LIB_FILES     = $(FAST_LIB_FILES)
export FF_DRIVER_LIB_FILES = $(FAST_DRIVER_LIB_FILES)
export RCX_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules
export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* ICG* SDF*
export PLACE_SITE       = asap7sc7p5t
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_L

# Floorplan. The outline was computed from the netlist of the RTL freeze
# (53% of the core, 3:2) and is fixed from then on.
export CORE_UTILIZATION = 53
export DIE_ASPECT       = 1.5
export CORE_MARGIN      = 2.16
export OUTLINE_GRID     = 2.16
export DIE_AREA        ?= 0 0 207.360 138.240
export CORE_AREA       ?= 2.16 2.16 205.200 136.080

# Macros: three face-to-face pairs along the north edge
export MACRO_HALO       = 1.08
export MACRO_CHANNEL    = 10.8
export CHANNEL_DENSITY  = 55
export TAP_DISTANCE     = 25
export MAKE_TRACKS      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pins
export PIN_ORDER_FILE   = flow/srstx.pins
export IO_PLACER_V      = M5
export NORTH_PIN_PITCH  = 0.864

# Routing layers; supply stays above them on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_RAIL_WIDTH   = 0.018
export PDN_M9_WIDTH     = 1.6
export PDN_M9_PITCH     = 5.4
export PDN_STACK_CUTS   = 2
export PDN_CUT_PITCH    = 0.114
# The macro grids are wide and dense on M5 and M8 because each macro's
# current comes down M9 from bumps up to 46 um away.
export PDN_M5_WIDTH     = 0.504
export PDN_M5_PITCH     = 2.16
export PDN_M8_WIDTH     = 1.6
export PDN_M8_PITCH     = 5.4
export PDN_MACRO_STACK_ROWS = 4
export PDN_M8_CORE_WIDTH = 0.288
export PDN_M8_CORE_PITCH = 10.8
export PDN_M8_RESISTANCE = 8.4e-3
export PDN_M9_RESISTANCE = 8.9e-3

# Scan
export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_MEAS = 1
export SCAN_ASYNC_PORTS = rst_core_n rst_meas_n
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_BUFFER_FANOUT = 24

# Placement
export PLACE_DENSITY    = 0.62
export PLACE_SEED       = 1

# Spare cells. Clusters stand on a grid of at most SPARE_PITCH (x and y, um)
# over the core. On the 9 x 7 grid, 53 clusters are left clear of the macros
# and channels, and every point of the core logic lies within 15.1 um of one.
# The mix is given as cell and count a cluster, and 53 clusters of 3.09 um2
# take 164 um2, 1.5% of the cell area. Sizes are the ones that the netlist
# uses most. The gates are x1 because the kit's xp sizes are barred from
# synthesis and repair, and the delay cells are the two that hold repair
# used most.
export SPARE_PREFIX     = spare_
export SPARE_PITCH      = 22.6 19.2
export SPARE_CLUSTER_WIDTH = 3.24
export SPARE_TIE_CELL   = TIELOx1_ASAP7_75t_L
export SPARE_MIX        = NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 AOI22x1_ASAP7_75t_L 2 \
                          OAI22x1_ASAP7_75t_L 2 XOR2x2_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 4 \
                          BUFx4_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 2 HB2xp67_ASAP7_75t_L 2 \
                          SDFHx1_ASAP7_75t_L 3

# Clock tree. Clock wires are estimated on M5, where the trunks are routed,
# and not with the platform's clock value, which is near M1's.
export CTS_WIRE_LAYER   = M5
# The first tree (24 sinks within 20 um) had 1,028 leaves of 10.6 registers
# on average, a third of them with 8 or fewer, and 92 BUFx24 at the tops of
# its gated branches. Leaves of up to 20 sinks within 30 um, and BUFx12f at
# the branch tops, take fewer buffers and less clock power. The builder's
# root cell is also its branch-top cell, and BUFx24 keeps clk_meas at few
# levels, so the branch tops are resized after the tree is built. The tree
# arrives earlier, and a BUFx16f root of clk_core behind a BUFx6f gives most
# of the time back. The last repair puts one more buffer ahead of a root
# that still comes early against 1.0 (CLOCK_ARRIVAL_TARGETS).
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER  = BUFx24_ASAP7_75t_L
export CTS_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
# Skew and slew aims in ps. The skew aim is well inside the 80 ps target
# because routing and the 5% derate add to it. With the spares in place an
# aim of 20 or 25 ps gave clk_core 29 ps at SS after routing, against 40 ps
# for 30 ps, but the same aim gave clk_meas a tree 15 to 21 ps later than
# 1.0's (trials of run r17).
export CTS_MAX_SKEW     = 30
export CTS_MAX_SLEW     = 55
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30

# Root buffer of a clock and the cells between its port and the root, as
# clock and a comma list of cells
export CTS_ROOT_DELAY   = clk_core BUFx16f_ASAP7_75t_L,BUFx6f_ASAP7_75t_L

# Clocks whose root drives a lone buffer, which is taken out. With the
# spares in place the builder put one under the clk_meas root, and that
# tree came 12 to 14 ps later than 1.0's at every corner (run r16).
export CTS_ROOT_BYPASS  = clk_meas

# Roots moved a share of the way from the clock pin to the middle of their
# loads, as clock and share. Without its lone buffer the clk_meas root drove
# long wires from the pin, whose delay changes little from corner to
# corner, and came 5.1 ps early at SS and 5.5 ps late at FF against 1.0;
# moved the whole way it came 5.6 and 3.9 ps late (trials of run r17).
export CTS_ROOT_CENTRE  = clk_meas 0.6

# Mean clock arrival at the registers that the chip was balanced to, in ps
# at SS and FF (release 1.0, run r09), and the cells from which the last
# repair picks one to put ahead of a root that comes early
export CLOCK_ARRIVAL_TARGETS = clk_core 262.9 161.5 clk_meas 130.4 73.5
export CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                          BUFx6f_ASAP7_75t_L HB1xp67_ASAP7_75t_L
export CLOCK_ARRIVAL_TOLERANCE = 1.5

# Repair margins in ps, after the tree and on global routes
export SETUP_MARGIN     = 15
export HOLD_MARGIN      = 5

# Test controls timed in capture. Their hold is repaired at the root of
# each tree, with the larger delay cell where more than the step (ps) is
# missing at FF. A cell costs the reset pins' functional paths about 2.5
# times its delay at FF, so the small cell goes in steps.
export TEST_ROOT_PORTS  = scan_en rst_core_n rst_meas_n
export TEST_ROOT_CELLS  = HB1xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export TEST_ROOT_STEP   = 45
export TEST_ROOT_MAX_CELLS = 4
# Setup slack in ps at SS that a root cell must leave on the functional
# paths from the reset pins, which the functional target covers too
export TEST_ROOT_SETUP_MARGIN = 30

# Hold is repaired with the kit's delay cells in LVT, which give the most
# delay for their area and leakage. They are barred from every other repair.
export HOLD_CELLS       = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Hold margins in ps of the repair on extracted parasitics after routing.
# With sign-off's extraction, the router's timer read hold at most 0.3 ps
# above sign-off at registers and 0.1 ps at the macros (run r16), so the
# margin is the +5 ps target with a little more, and the macros' clock pins
# take 4 ps more than the constraints' 8 ps of hold uncertainty to hold
# their inputs to +10 ps.
export ECO_HOLD_MARGIN  = 6.5
export MACRO_HOLD_UNCERTAINTY = 12

# Setup slack in ps at SS that the return of SLVT cells to LVT must leave.
# It runs on the extraction of the repaired layout, whose wires stay as they
# are from then on, and there the router's timer read the worst setup path
# as sign-off did (+19.3 ps on one layout).
export VT_RECOVERY_MARGIN = 26

# Routing. Clock nets stay on M4 and above, away from the crowded M2 and M3.
# Over the macros M6 is the only horizontal layer left to signals, and the
# nets between the channels cross there, so it keeps more of its tracks.
export CLOCK_MIN_LAYER  = M4
export ROUTE_ADJUSTMENT = 0.2
export ROUTE_OVER_MACRO_LAYER = M6
export ROUTE_OVER_MACRO_ADJUSTMENT = 0.1
export ROUTE_ITERATIONS = 64

# Finishing and GDS
export GDS_FILES        = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
export FILL_CELLS       = $(foreach vt,$(CELL_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Layout picture, in um a pixel
export PICTURE_RESOLUTION = 0.4

# Kerava-SRT layout settings

export DESIGN_NAME = kerava_srt
export DESIGN_NICKNAME = kerava_srt
export PLATFORM = asap7

export FLOW_DIR = $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR = $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries: all three thresholds, slow and fast corners
# Synthesis reads the macros' typical views, and the layout stages their SS and FF views, which the
# project's make writes into SRAM_VIEWS.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
$(if $(SRAM_VIEWS),,$(error SRAM_VIEWS names no folder of macro corner views))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach m,$(MACRO_NAMES),$(SRAM_VIEWS)/$(m)_SS.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(MACRO_NAMES),$(SRAM_VIEWS)/$(m)_FF.lib)

# The platform sets its own list after this file, so ours overrides it. DFFHQx4 has no scan twin.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export CORE_UTILIZATION_TARGET = 0.63
export CORE_MARGIN_UM = 2.16
# Outline fixed for release 2.0 at three lanes: core 299.700 x 199.800 um, die 306.180 x 206.280 um
export FROZEN_CORE_UM = 299.700 199.800
export STORE_PIN_CHANNEL_UM = 8.0
export MACRO_HALO_UM = 1.0
export BAND_DENSITY_PCT = 50
export REPORT_REGION_UM = 60
export REPORT_REGION_WIDTH_UM = 8

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/test_nets.tcl

# Placement
# PLACEMENT_VARIANT names a placement that differs a little from the release's, for the runs that show
# whether the clock tree's insertion stays put (make variants): ingress_north moves the ingress box 3 um
# north, stitch_rows turns the scan chains in rows of 6 um instead of 5, and density asks the placer for
# 0.62 instead of 0.60. Unset, the release placement is built.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_guides.tcl
# Placement, resizing and the repair before the tree time the clocks as the tree will leave them
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/clock_budget.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_tree.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_SPAN_UM = 40
export PLACE_DENSITY = $(if $(filter density,$(PLACEMENT_VARIANT)),0.62,0.60)
export SCAN_STITCH_ROW_UM = $(if $(filter stitch_rows,$(PLACEMENT_VARIANT)),6.0,5.0)
export INGRESS_BOX_SHIFT_UM = $(if $(filter ingress_north,$(PLACEMENT_VARIANT)),3,0)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree
# The macros are asked for 35 ps ahead of the registers' mean, which the tree delivers as about 30 ps at SS
# and 17 ps at FF. A request of 40 ps took the skew at SS over the 60 ps window.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
export CLOCK_BUFFER_CELLS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_LEAD_PS = 35
export CLOCK_MAX_SKEW_PS = 25

# Trunk delay to the neighbours' latency, in ps
# After the tree, a chain of stage cells ahead of each trunk's last buffer brings the port registers'
# mean to the target at SS, within the 360 to 380 ps window (doc/specification.rst, Trunk delay). The
# offsets are those of r58, by which the estimate after the tree reads the port registers' mean late
# arrival later than the final extraction's mid arrival. On r58 the chain's late delay in the estimate
# was 1.07 times the mid delay that it added in the final extraction. The targets lie low in the
# window. On r87 to r91 the final means came out 3.2 to 4.2 ps over the clk_core target and 5.4 to
# 8.4 ps over the clk_ingress one, and the latest clk_core registers 12.1 to 13.2 ps above the port
# registers' mean, which the chain moves with every other sink. The clk_core target puts the earliest
# port register and the latest register of r98 1.8 and 1.2 ps inside the window.
export CLOCK_CORE_PORT_TARGET_PS = 362.7
export CLOCK_CORE_ESTIMATE_OFFSET_PS = 29.9
export CLOCK_INGRESS_PORT_TARGET_PS = 363.0
export CLOCK_INGRESS_ESTIMATE_OFFSET_PS = 20.0
export CLOCK_DELAY_LATE_RATIO = 1.07
export CLOCK_DELAY_STAGE_CELL = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_DELAY_LEAST_PS = 18
export CLOCK_DELAY_TOLERANCE_PS = 5

# Port registers left early by the tree
# A port register more than the trim limit under the port registers' mean in the estimate is moved to
# the leaf net within reach (um) that brings it nearest the mean, or else delayed by the trim cell if
# that brings it nearer. A move is kept only where it brings the register nearer, so the limit is low.
# On r91 the nearest later leaf net behind the same gate as a scan chain's first register at the south
# edge lay 29 um away.
export CLOCK_PORT_TRIM_PS = 2
export CLOCK_PORT_TRIM_REACH_UM = 30
export CLOCK_PORT_TRIM_CELL = BUFx12f_ASAP7_75t_L

# Clock budget before the tree, in ps
# The register means, the macro lead and the gates' lead are measured with make clock-budget at SS on
# the final extraction of r59, the first layout with both trunks raised to the window. The gates' lead
# on the register mean is fitted over its 141 gates as a base and a slope per um from the centre of a
# gate's registers to the farthest of them (rms 13.1 ps). The spread is half of the -30 ps median skew
# that r29's tree left on its critical register paths (runs/placed_timing.rst).
export CLOCK_BUDGET_CORE_PS = 365.3
export CLOCK_BUDGET_INGRESS_PS = 366.8
export CLOCK_BUDGET_MACRO_LEAD_PS = 30.8
export CLOCK_BUDGET_GATE_BASE_PS = 68.6
export CLOCK_BUDGET_GATE_PS_PER_UM = 0.362
export CLOCK_BUDGET_SPREAD_PS = 15

# Timing repair, in ps
# Setup is repaired to no margin before the tree, and to 15 ps after it and after global routing, so
# that routing and extraction leave some of it (r53: +31.0 ps at the end, against +12.1 ps on r52).
export SETUP_SLACK_MARGIN = 0
export AFTER_TREE_SETUP_MARGIN = 15

# Hold is repaired on estimated wires after the tree and after global routing, 2 ps above the 6 ps goal.
# Routing still moves an end's hold by up to 5 ps against the estimate, and the ECO mends the ends that
# land under the same 8 ps (runs/flow_timing.rst).
export HOLD_SLACK_MARGIN = 8

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
export GDS_ALLOW_EMPTY = fake.*
export NUM_CORES = 8

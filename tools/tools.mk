# Team tool commands

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr

# Synthesis
# The synth stage in the Makefile runs this when an input of synthesis has changed.
SYNTHESIZE = mkdir -p $(SYNTH_DIR) && { $(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) \
  $(LANES) constraints/func.sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0; }

# Layout on OpenROAD-flow-scripts, run by the layout tool
# The stage copies of the netlist are taken as given, so the flow starts from the floorplan.
# The tree builder takes the macro pins' negative latency as their target (-latency_as_skew) and holds
# the tree's skew to the flow setting. The $$ references are filled in from flow/config.mk by the flow's make.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  PLATFORM_TCL=$(abspath tools/flow_timer.tcl) \
  CTS_ARGS='-buf_list {$$(CLOCK_BUFFER_CELLS)} -root_buf $$(CLOCK_TRUNK_CELL) -max_skew $$(CLOCK_MAX_SKEW_PS) -latency_as_skew -apply_ndr none' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Team tool commands used by CI
EQUIV_TOOL := eqcheck
TOOL_COMMANDS := $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL)

# Write a netlist or DEF from a flow database
# The target names the database, for example 3_place.odb.v or 3_place.odb.def.
WRITE_FROM_DATABASE = $(FLOW)

# Equivalence of the last netlist with the RTL
# The checker refuses a path through a symbolic link and inputs in its own folder. It therefore runs in
# the real folder and reads everything from inputs/ below it.
EQUIV_CLOCKS := clk_core clk_ingress
EQUIV_WALL_S := 1800
EQUIV_THREADS := 8
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)

define EQUIV_CHECK
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/inputs
$(SYNTHESIS_TOOL) ref --top $(TOP) -G LANES=$(LANES) --ignore-assertions \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
  --findings $(EQUIV_DIR)/inputs/ref.findings -o $(EQUIV_DIR)/inputs/ref.v $(RTL_FILES)
EQUIV_WORK=$$(cd $(EQUIV_DIR) && pwd -P) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_HINTS=$$(cd $(SYNTH_DIR)/stages && pwd -P) \
  EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) TOP=$(TOP) \
  CLOCKS="$(EQUIV_CLOCKS)" SCAN_ENABLE="$(SCAN_ENABLE)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
  PHYSICAL_CELLS="$(PHYSICAL_CELLS)" tclsh tools/equiv.tcl
cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQUIV_TOOL) --config job.yaml
endef

# Hand-off views
# The abstract and the timing views are written by the layout tool, which reads its own final database.
VIEW_THREADS ?= 4
VIEW_SESSION = $(LAYOUT_TOOL) -exit -no_init -threads $(VIEW_THREADS)
VIEW_TIMER_SETTINGS := tools/timing_view.tcl

# Team tool commands

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(LANES) constraints/func.sdc $(RTL_FILES) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout on OpenROAD-flow-scripts, run by the layout tool
# The stage copies of the netlist are taken as given, so the flow starts from the floorplan.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

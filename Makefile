# Kerava-SRT

SHELL := /bin/bash
TOP = kerava_srt
BUILD ?= build/kerava_srt
LANES ?= 3

RTL_FILES = $(sort $(wildcard rtl/*.sv))
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(abspath $(SYNTH_DIR)/kerava_srt.v)
FLOW_RESULTS = $(abspath $(BUILD))/results/asap7/kerava_srt/base
PLACED_DATABASE = $(FLOW_RESULTS)/3_place.odb
PLACED_DEF = $(PLACED_DATABASE).def

include tools/tools.mk
include flow/stages.mk

# SRAM corner views
# The kit gives each macro a typical view only. The generator scales it to SS and FF from the kit's own
# cells, and every timing session after synthesis reads the view of its corner from this folder.
SRAM_VIEWS = $(abspath $(BUILD))/sram_views
SRAM_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64
SRAM_VIEW_FILES = $(foreach macro,$(SRAM_MACROS),$(foreach corner,SS TT FF,$(SRAM_VIEWS)/$(macro)_$(corner).lib))
export SRAM_VIEWS

.PHONY: sram-views sram-views-test

sram-views: $(SRAM_VIEW_FILES)

$(SRAM_VIEW_FILES) &: scripts/sram_views.py
	python3 scripts/sram_views.py --out $(SRAM_VIEWS)

sram-views-test:
	BUILD_DIR=$(abspath $(BUILD))/sram_views_test tests/views/run_sram_views.sh

.PHONY: synth floorplan place picture cts route finish routed-picture equiv early bench model-test check-install check-floorplan ci

# Synthesis and layout stages
# The flow runs each stage through its do- targets, which skip the flow's own date checks, so the stamps
# alone decide what runs and a checkout that only changes file dates redoes nothing. The GDS has no such
# target, and its rule gets the final DEF as an old file (-o) to keep make from following the dates back
# through the earlier stages.
synth:
	$(call STAGE_RUN,synth,$(SYNTHESIZE))

# Hand the netlist to the layout flow
HANDOFF = mkdir -p $(FLOW_RESULTS) && cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v \
  && cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: synth $(SRAM_VIEW_FILES)
	$(call STAGE_RUN,floorplan,$(HANDOFF) && $(FLOW) do-1_synth do-floorplan)

place: floorplan
	$(call STAGE_RUN,place,$(FLOW) do-place && $(FLOW) 3_place.odb.def)

$(PLACED_DEF): $(PLACED_DATABASE)
	$(WRITE_FROM_DATABASE) 3_place.odb.def

# Layout pictures, kept in runs/
# make picture draws placed.png and make routed-picture routed.png; make pictures draws these two,
# floorplan.png and clock_tree.png.
picture: $(PLACED_DEF)
	python3 flow/layout_pictures.py $(PLACED_DEF) --units runs/placed.png

# Setup by path class before and behind the tree
# The placed layout is timed with ideal clocks and with the clock budget, and the tree is built on it in a
# scratch database without the repair after it, then timed with propagated clocks. The cells that the
# repair after the tree changed are counted against that database.
PLACED_TIMING = $(abspath $(BUILD))/placed_timing

.PHONY: placed-timing

placed-timing: cts
	mkdir -p $(PLACED_TIMING)
	$(FLOW) run RUN_SCRIPT=$(abspath scripts/tree_probe.tcl) RUN_LOG_NAME_STEM=tree_probe \
	  PROBE_PLACED=3_place.odb PROBE_ODB=$(PLACED_TIMING)/tree.odb
	for clocks in ideal budget; do \
	  $(FLOW) run RUN_SCRIPT=$(abspath tools/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing_$$clocks \
	    TIMING_ODB=3_place.odb TIMING_CLOCKS=$$clocks TIMING_TSV=$(PLACED_TIMING)/placed_$$clocks.tsv || exit 1; \
	done
	$(FLOW) run RUN_SCRIPT=$(abspath tools/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing_tree \
	  TIMING_ODB=$(PLACED_TIMING)/tree.odb TIMING_CLOCKS=propagated TIMING_TSV=$(PLACED_TIMING)/tree_propagated.tsv
	for table in placed_ideal placed_budget tree_propagated; do \
	  echo "placed timing: $$table"; python3 scripts/placed_timing.py $(PLACED_TIMING)/$$table.tsv || exit 1; \
	done
	BEFORE=$(PLACED_TIMING)/tree.odb AFTER=$(FLOW_RESULTS)/4_1_cts.odb $(LAYOUT_TOOL) -exit -no_init -threads 1 scripts/cell_changes.tcl

# Clock tree, routing and the final layout with its GDS and DEF
cts: place
	$(call STAGE_RUN,cts,$(FLOW) do-cts)

route: cts
	$(call STAGE_RUN,route,$(FLOW) do-route)

finish: route
	$(call STAGE_RUN,finish,$(FLOW) do-finish && $(FLOW) gds -o $(FLOW_RESULTS)/6_final.def)

# ECO on the routed layout
# A round starts from the routed database that make finish leaves, which stays as it is. The finish
# stage's OpenRCX parasitics of the start layout time each mode and corner in a session of its own, and
# the round edits, places and routes in that database. The flow's final report and GDS merge then run on the
# result as the flow variant eco, whose 6_final files are the release.
ECO_RESULTS = $(abspath $(BUILD))/results/asap7/kerava_srt/eco
ECO_DIR = $(BUILD)/eco
ECO_START = $(FLOW_RESULTS)/6_final.odb
ECO_MODES = func shift
ECO_CORNERS = SS TT FF
ECO_EDITS = flow/eco_hold.tcl
ECO_SEQ_LIBS = $(foreach vt,L R SL,$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

# Hold target and the cell that mends it, in ps and um
# The guard widens the target by 2 ps, to the 8 ps hold margin of the flow's own repair, which routing
# still moves an end under. Rerouting the split nets also moves their neighbours' slack a little.
ECO_HOLD_TARGET_PS = 6
ECO_HOLD_GUARD_PS = 2
ECO_HOLD_LIST_PS = 10
ECO_SETUP_LIST_PS = 200
ECO_SETUP_KEEP_PS = 40
ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
ECO_ROOM_UM = 1.0
export ECO_HOLD_TARGET_PS ECO_HOLD_GUARD_PS ECO_HOLD_LIST_PS ECO_SETUP_LIST_PS ECO_SETUP_KEEP_PS ECO_DELAY_CELL ECO_ROOM_UM

.PHONY: eco eco-layout eco-report

# Run the ECO stage when its inputs have changed
# The stage's files are made anew each time it runs, whatever their dates.
eco: finish $(SRAM_VIEW_FILES)
	$(call STAGE_RUN,eco,rm -f $(ECO_DIR)/start/ends.done $(ECO_RESULTS)/6_1_fill.odb \
	  && $(MAKE) --no-print-directory eco-layout)

eco-layout: $(ECO_RESULTS)/6_final.gds

# Copy the sequential libraries for the ECO's timing
# Their clock gates lose the enable condition on the clock arc. OpenSTA takes it literally, so that
# shift, which holds SE at 1, would leave every register behind a clock gate untimed.
$(ECO_DIR)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Time a layout in each mode and corner
# $(1) is the DEF, $(2) the folder of the endpoint lists, $(3) the SPEF file. The ASAP7 extraction rules
# have one corner, so every corner reads the same file.
define ECO_TIMING
mkdir -p $(2)
pids=""; \
for mode in $(ECO_MODES); do \
  for corner in $(ECO_CORNERS); do \
    ECO_DEF=$(1) ECO_SPEF=$(3) ECO_SDC=constraints/$$mode.sdc ECO_MODE=$$mode ECO_CORNER=$$corner \
      ECO_SEQ_LIB_DIR=$(ECO_DIR)/lib ECO_ENDS=$(2)/ends_$${mode}_$$corner.tsv \
      openroad -no_init -exit -threads 1 flow/eco_timing.tcl > $(2)/timing_$${mode}_$$corner.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
grep -h '^eco timing: .* worst' $(2)/timing_*.log; \
test $$status -eq 0 || { echo "eco: a timing session failed, logs in $(2)"; exit 1; }
endef

# List the start layout's endpoints near a hold miss
# The finish stage's OpenRCX SPEF is the sign-off extraction's but for its date (runs/flow_timing.rst).
$(ECO_DIR)/start/ends.done: $(FLOW_RESULTS)/6_final.def $(ECO_SEQ_LIBS) $(SRAM_VIEW_FILES) flow/eco_timing.tcl constraints/func.sdc \
  constraints/shift.sdc
	rm -f $@
	$(call ECO_TIMING,$(FLOW_RESULTS)/6_final.def,$(ECO_DIR)/start,$(FLOW_RESULTS)/6_final_open.spef)
	touch $@

# Run the round on the routed database
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) $(ECO_DIR)/start/ends.done flow/eco.tcl $(ECO_EDITS)
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)/round
	ECO_START=$(ECO_START) ECO_RESULT=$@ ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_SDC=$(abspath constraints/func.sdc) \
	  ECO_ENDS="$$(ls $(ECO_DIR)/start/ends_*.tsv)" ECO_FIX_REPORT=$(ECO_DIR)/round/fixes.tsv \
	  ECO_REPORTS=$(abspath $(ECO_DIR)/round) \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -f $@
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# Write the final files and the GDS of the result
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.*
	$(FLOW) FLOW_VARIANT=eco do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=eco do-gds

# Time the result as the start was timed
eco-report: eco
	$(call ECO_TIMING,$(ECO_RESULTS)/6_final.def,$(ECO_DIR)/final,$(ECO_RESULTS)/6_final_open.spef)
	python3 scripts/eco_table.py --fixes $(ECO_DIR)/round/fixes.tsv --before $(ECO_DIR)/start --after $(ECO_DIR)/final \
	  --target $(ECO_HOLD_TARGET_PS)

routed-picture: $(ECO_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_PNG=runs/routed.png PICTURE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

.PHONY: pictures
pictures: $(ECO_RESULTS)/6_final.def picture routed-picture
	python3 flow/layout_pictures.py $< --units runs/floorplan.png --clock runs/clock_tree.png --eco runs/eco_cells.png

# Equivalence of the last netlist with the RTL
# The newest database of the flow gives the netlist, or the synthesized netlist where the flow has not run.
# The scan outputs are taken off both sides and scan_en is held at 0, because the RTL ties the outputs low
# while the chains drive them in the layout.
FLOW_DATABASES = $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) $(ECO_RESULTS)/6_final.odb)
LAST_DATABASE = $(if $(FLOW_DATABASES),$(firstword $(shell ls -t $(FLOW_DATABASES))))
EQUIV_NETLIST = $(if $(LAST_DATABASE),$(LAST_DATABASE).v,$(SYNTH_NETLIST))
EQUIV_DIR = $(BUILD)/equiv
SCAN_ENABLE = scan_en
SCAN_OUTPUTS = scan_out
PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

equiv: synth
	$(if $(LAST_DATABASE),test $(LAST_DATABASE) -nt $(SYNTH_NETLIST) || { echo "equiv: $(LAST_DATABASE) is older than the synthesized netlist"; exit 1; })
	$(if $(LAST_DATABASE),$(WRITE_FROM_DATABASE) $(if $(findstring /eco/,$(LAST_DATABASE)),FLOW_VARIANT=eco) \
	  $(notdir $(LAST_DATABASE)).v)
	$(EQUIV_CHECK)

# Sign-off runs
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
EARLY_INPUT = $(if $(wildcard $(PLACED_DATABASE)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(SRAM_VIEW_FILES)
	$(if $(wildcard $(PLACED_DATABASE)),$(MAKE) --no-print-directory $(PLACED_DEF))
	signoff run signoff/$(TOP).toml --early $(EARLY_INPUT) --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

bench: $(SRAM_VIEW_FILES)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage,faults --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_JOBS)

# Own checks
model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The chains are stitched during placement, so the check follows them.
check-floorplan: $(PLACED_DEF)
	DESIGN=$(PLACED_DEF) SCAN=1 openroad -exit -no_init scripts/check_floorplan.tcl

REQUIRED_COMMANDS = $(TOOL_COMMANDS) signoff openroad tclsh python3

check-install:
	@for command in $(REQUIRED_COMMANDS); do \
	  path=$$(command -v $$command) || { echo "missing: $$command"; exit 1; }; \
	  echo "found: $$path"; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing: the ASAP7 platform of the flow (FLOW_HOME)"; exit 1; }
	@echo "found: $(FLOW_HOME)/platforms/asap7"
	@python3 -c 'import pytest; print("found: pytest", pytest.__version__)'

# Continuous integration
# CI_FLOW is the last stage of the flow that CI runs. A step whose input step failed is counted as
# failed without being run.
CI_FLOW ?= finish
CI_STEPS = check-install model-test sram-views-test bench throughput synth $(CI_FLOW) eco equiv early routed-check check-floorplan
CI_LOGS = $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; failed_steps=" "; \
	for step in $(CI_STEPS); do \
	  case $$step in \
	    $(CI_FLOW)|equiv|early) needed=synth ;; \
	    eco|check-floorplan) needed=$(CI_FLOW) ;; \
	    routed-check) needed=eco ;; \
	    *) needed=none ;; \
	  esac; \
	  if [[ "$$failed_steps" == *" $$needed "* ]]; then \
	    echo "ci: $$step FAIL, not run because $$needed failed"; \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps$$step "; \
	    continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    echo "ci: $$step PASS in $$(( $$(date +%s) - start )) s"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAIL in $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$$step.log"; \
	    tail -n 25 $(CI_LOGS)/$$step.log | sed 's/^/    /'; \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps$$step "; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift simulation
# It takes the final netlist once the flow has written one, and until then the newest layout database.
SCAN_DIR = build/scan
SCAN_DATABASE = $(lastword $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb)))
SCAN_NETLIST ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.v) $(if $(SCAN_DATABASE),$(SCAN_DATABASE).v) $(ECO_RESULTS)/6_final.v)
SIMULATE = tools/simulate.sh

.PHONY: scan-sim xcheck

$(FLOW_RESULTS)/%.odb.v: $(FLOW_RESULTS)/%.odb
	$(WRITE_FROM_DATABASE) $(notdir $@)

$(ECO_RESULTS)/%.odb.v: $(ECO_RESULTS)/%.odb
	$(WRITE_FROM_DATABASE) FLOW_VARIANT=eco $(notdir $@)

scan-sim: $(SCAN_NETLIST)
	NETLIST=$(SCAN_NETLIST) SCAN_DIR=$(SCAN_DIR) SIMULATE=$(SIMULATE) scripts/scan_sim.sh

# Four-state reset simulation of the RTL
xcheck:
	SIM_PARAMETERS="LANES=$(LANES)" $(SIMULATE) xcheck_tb $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tests/xcheck/xcheck_tb.sv

# Throughput at one and two lanes
# Each run builds the testbench under the configuration of its lane count, sends occasions one sounding period
# apart and prints its reports, which the check compares with the model. A run passes only if both pass.
BENCH_SIMULATE = tools/bench.sh
BENCH_FILES = $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tb/axis_monitor.sv tb/kerava_srt_tb.sv
THROUGHPUT_LANES = 1 2
THROUGHPUT_RUNS = $(foreach lanes,$(THROUGHPUT_LANES),throughput_g$(lanes)) least_recent_g1
THROUGHPUT_DIR = $(BUILD)/throughput

.PHONY: throughput

throughput:
	@passed=0; failed=0; \
	for run in $(THROUGHPUT_RUNS); do \
	  lanes=$${run##*_g}; \
	  dir=$(THROUGHPUT_DIR)/$$run; \
	  mkdir -p $$dir; \
	  rm -f $$dir/sim.log $$dir/check.log; \
	  start=$$(date +%s); \
	  echo "throughput: $$run, LANES=$$lanes, logs in $$dir"; \
	  $(BENCH_SIMULATE) $$dir $$run $(BENCH_FILES) tb/throughput_lanes.sv +test=$$run +lanes=$$lanes 2>&1 \
	    | tee $$dir/sim.log; \
	  bench=$${PIPESTATUS[0]}; \
	  python3 tb/check_throughput.py $$dir/sim.log --case tests/cases/$${run%_g*} 2>&1 | tee $$dir/check.log; \
	  check=$${PIPESTATUS[0]}; \
	  if [ $$bench -eq 0 ] && grep -q '^BENCH PASS' $$dir/sim.log && [ $$check -eq 0 ]; then \
	    echo "throughput: $$run PASS in $$(( $$(date +%s) - start )) s"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "throughput: $$run FAIL in $$(( $$(date +%s) - start )) s"; \
	    grep -h -e '^FIGURE' -e 'FAIL' $$dir/sim.log $$dir/check.log | sed 's/^/    /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "throughput: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views
# They are taken from the final layout that make eco leaves in the flow's results.
VIEWS = $(BUILD)/views
VIEW_WORK = $(BUILD)/view_work
VIEW_CORNERS = slow typical fast
FINAL = $(ECO_RESULTS)/6_final
VIEW_FILES = $(addprefix $(VIEWS)/,$(TOP).gds $(TOP).lef $(TOP).v func.sdc shift.sdc port_register_latency.csv \
  $(foreach corner,$(VIEW_CORNERS),$(TOP).$(corner).spef $(TOP).$(corner).lib))

.PHONY: views

views: $(VIEW_FILES) $(VIEW_WORK)/func_undriven.sdc $(FINAL).def $(SRAM_VIEW_FILES)
	VIEWS=$(VIEWS) CORNERS="$(VIEW_CORNERS)" openroad -no_init -exit -threads 1 scripts/check_views.tcl
	DESIGN=$(FINAL).def LEF=$(VIEWS)/$(TOP).lef GDS=$(VIEWS)/$(TOP).gds \
	  openroad -no_init -exit -threads 1 scripts/check_abstract.tcl
	VIEWS=$(VIEWS) CORNERS="$(VIEW_CORNERS)" SDC=$(VIEW_WORK)/func_undriven.sdc WORK=$(VIEW_WORK)/models \
	  openroad -no_init -exit -threads 1 scripts/check_models.tcl

$(VIEWS)/$(TOP).gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(FINAL).v
	mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so each corner gets the finish stage's OpenRCX extraction, which
# is sign-off's.
$(VIEWS)/$(TOP).%.spef: $(FINAL)_open.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Write the abstract
$(VIEWS)/$(TOP).lef: $(FINAL).odb scripts/abstract.tcl
	mkdir -p $(VIEW_WORK)
	DESIGN=$(FINAL).odb LEF=$@ $(VIEW_SESSION) scripts/abstract.tcl 2>&1 | tee $(VIEW_WORK)/abstract.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Write each corner's timing view in a session of its own
# The constraints lose set_driving_cell first, because the model would count the clock port's driver into
# every arc. The layout tool's timer settings make its delays those of the sign-off timer.
$(VIEW_WORK)/func_undriven.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/$(TOP).%.lib: $(FINAL).odb $(VIEWS)/$(TOP).%.spef $(VIEW_WORK)/func_undriven.sdc scripts/timing_view.tcl \
  $(VIEW_TIMER_SETTINGS) $(SRAM_VIEW_FILES)
	DESIGN=$(FINAL).odb CORNER=$* SPEF=$(VIEWS)/$(TOP).$*.spef SDC=$(VIEW_WORK)/func_undriven.sdc LIBERTY=$@ \
	  TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) $(VIEW_SESSION) scripts/timing_view.tcl 2>&1 | tee $(VIEW_WORK)/timing_$*.log; test $${PIPESTATUS[0]} -eq 0

# Write the clock latency at the port registers
# The clock report also fails on a miss of the insertion or skew target, and still writes the table. Such a
# miss is left to sign-off, so it does not stop the hand-off, while a missing latency fails the view check.
$(VIEWS)/port_register_latency.csv: $(FINAL).def $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP).$(corner).spef) \
  constraints/func.sdc scripts/clock_report.tcl $(SRAM_VIEW_FILES)
	mkdir -p $(VIEW_WORK)/clock
	rm -f $(VIEW_WORK)/clock/port_register_latency.csv
	DESIGN=$(FINAL).def CORNERS="$(VIEW_CORNERS)" SPEF_SLOW=$(VIEWS)/$(TOP).slow.spef \
	  SPEF_TYPICAL=$(VIEWS)/$(TOP).typical.spef SPEF_FAST=$(VIEWS)/$(TOP).fast.spef \
	  HANDOFF=$(VIEW_WORK)/clock/port_register_latency.csv openroad -no_init -exit -threads 1 scripts/clock_report.tcl \
	  || echo "views: the clock report found the misses listed above"
	cp $(VIEW_WORK)/clock/port_register_latency.csv $@

# Own static IR-drop estimate of the final grid
# It loads each macro and the standard cells with the powers that sign-off's power check gave in run r11
# and fails above the 2% limit. The figures are estimates, since the macros' powers are typical. Only
# sign-off's own IR check signs the drop off.
IR_MACRO_MW = fakeram_256x64 7.42 fakeram7_128x64 6.43 fakeram7_64x28 5.42 fakeregfile_128x64 10.22 fakeram7_256x32 5.5
IR_CELLS_MW = 31
IR_DATABASE ?= $(FINAL).odb

.PHONY: ir-estimate

ir-estimate:
	mkdir -p $(BUILD)/ir
	for net in VDD VSS; do \
	  IR_DB=$(IR_DATABASE) IR_PDN= IR_NET=$$net IR_VOLTS=0.7 IR_MACRO_MW="$(IR_MACRO_MW)" IR_CELLS_MW=$(IR_CELLS_MW) \
	    IR_SOURCES=FULL IR_OUT=$(BUILD)/ir IR_LIMIT_PCT=2.0 $(VIEW_SESSION) scripts/ir_estimate.tcl \
	    > $(BUILD)/ir/$$net.log 2>&1; status=$$?; grep '^ir_estimate:' $(BUILD)/ir/$$net.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Routed layout against its limits
# Router DRC, slack in both modes, macro placement and the supply connections; a miss fails unless
# signoff/pending lists it.
routed-check: $(SRAM_VIEW_FILES)
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only routing,slack,macros,grid --out $(SIGNOFF_OUT)/routed -j $(SIGNOFF_JOBS)

# Full sign-off from the RTL
# Rebuilds the layout to the GDS and its views, runs the whole sign-off, then the own target scripts,
# the throughput runs and the views' read-back. The read-back comes last, so that a fault of a view
# does not keep the sign-off from running.
FINAL_DEF = $(ECO_RESULTS)/6_final.def
FINAL_SPEF = $(ECO_RESULTS)/6_final_open.spef

.PHONY: routed-check signoff own-checks

$(FLOW_RESULTS)/2_floorplan.odb.def: $(FLOW_RESULTS)/2_floorplan.odb
	$(WRITE_FROM_DATABASE) $(notdir $@)

# Measure the clock budget of the final layout at SS
# flow/config.mk takes the sessions' budget before the tree from these figures.
.PHONY: clock-budget

clock-budget: $(FINAL_DEF) $(SRAM_VIEW_FILES)
	DESIGN=$(FINAL_DEF) SPEF=$(FINAL_SPEF) BUDGET_TSV=$(abspath $(BUILD))/clock_budget.tsv \
	  openroad -exit -no_init -threads 4 scripts/clock_budget_measure.tcl

own-checks: $(FINAL_DEF) $(FLOW_RESULTS)/2_floorplan.odb.def $(SRAM_VIEW_FILES)
	DESIGN=$(FINAL_DEF) SPEF_SLOW=$(FINAL_SPEF) SPEF_TYPICAL=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) \
	  openroad -exit -no_init scripts/clock_report.tcl
	DESIGN=$(FINAL_DEF) FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb.def openroad -exit -no_init scripts/check_cells.tcl
	DESIGN=$(FINAL_DEF) SCAN=1 openroad -exit -no_init scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory neighbour-timing

# Time the ports against the neighbours' registers
NEIGHBOUR_DEF ?= $(FINAL_DEF)
NEIGHBOUR_SPEF_SLOW ?= $(FINAL_SPEF)
NEIGHBOUR_SPEF_TYPICAL ?= $(FINAL_SPEF)
NEIGHBOUR_SPEF_FAST ?= $(FINAL_SPEF)
NEIGHBOUR_RESULTS ?= $(abspath $(BUILD))/neighbour_timing

.PHONY: neighbour-timing

neighbour-timing: $(NEIGHBOUR_DEF) $(SRAM_VIEW_FILES)
	DESIGN=$(NEIGHBOUR_DEF) SPEF_SLOW=$(NEIGHBOUR_SPEF_SLOW) SPEF_TYPICAL=$(NEIGHBOUR_SPEF_TYPICAL) \
	  SPEF_FAST=$(NEIGHBOUR_SPEF_FAST) NEIGHBOUR_RESULTS=$(NEIGHBOUR_RESULTS) \
	  openroad -no_init -exit -threads 1 scripts/neighbour_timing.tcl

# Placements that differ a little from the release's
# Each variant of flow/config.mk's PLACEMENT_VARIANT is built through the ECO in a folder of its own,
# with the same settings, and its clock tree is reported at the final extraction and timed against the
# neighbours. make -j 3 variants builds them side by side.
VARIANTS = ingress_north stitch_rows density
VARIANT_DIR = build/variants

.PHONY: variants tree-report

variants: $(addprefix variant-,$(VARIANTS))

variant-%:
	$(MAKE) --no-print-directory eco tree-report BUILD=$(VARIANT_DIR)/$* PLACEMENT_VARIANT=$* SIGNOFF_OUT=$(VARIANT_DIR)/$*/signoff

# Clock tree of the final layout at the final extraction, and the ports against the neighbours
# Both are run, and the target fails if either failed.
tree-report: $(FINAL_DEF) $(SRAM_VIEW_FILES)
	mkdir -p $(BUILD)/tree_report
	status=0; \
	DESIGN=$(FINAL_DEF) SPEF_SLOW=$(FINAL_SPEF) SPEF_TYPICAL=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) \
	  HANDOFF=$(abspath $(BUILD))/tree_report/port_register_latency.csv \
	  openroad -exit -no_init scripts/clock_report.tcl 2>&1 | tee $(BUILD)/tree_report/clock_report.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	DESIGN=$(FINAL_DEF) SPEF=$(FINAL_SPEF) openroad -exit -no_init -threads 4 scripts/clock_summary.tcl 2>&1 | tee $(BUILD)/tree_report/clock_summary.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory neighbour-timing 2>&1 | tee $(BUILD)/tree_report/neighbour_timing.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

signoff: eco $(VIEW_FILES)
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(TOP) -j 4
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory throughput
	$(MAKE) --no-print-directory views

# Kerava-SRT stages

# Stage list
# Each stage runs again when the content of one of its inputs or the stamp of the stage before it has
# changed. The list ends with the ECO stage, which starts from the finish results.
STAMP_DIR = $(BUILD)/stamps
STAGES = synth floorplan place cts route finish eco

# Inputs by the first stage that reads them
synth_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl
floorplan_INPUTS = scripts/sram_views.py tools/tools.mk tools/flow_timer.tcl flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
place_INPUTS = flow/scan_stitch.tcl flow/pins.tcl flow/release_guides.tcl flow/clock_budget.tcl flow/pre_tree.tcl flow/ingress_entries.tcl flow/pre_resize.tcl
cts_INPUTS = flow/clock_tree.tcl flow/post_cts.tcl
route_INPUTS = flow/global_route.tcl flow/test_nets.tcl
finish_INPUTS = flow/final_report.tcl flow/final_timing.tcl flow/extract.tcl

eco_INPUTS = $(wildcard flow/eco*.tcl) constraints/shift.sdc Makefile

# Hooks that no stage reads
STAGE_UNREAD = flow/picture.tcl

# Run a stage unless its stamp matches
# The check exits with 3 when the stage must run, and any other failure stops make. The stamp is
# written only after the stage's commands have passed.
STAGE_ARGUMENTS = --stamps $(STAMP_DIR) $(addprefix --unread ,$(STAGE_UNREAD)) \
  $(foreach stage,$(STAGES),'$(stage)=$(strip $($(stage)_INPUTS))')
STAGE_RUN = @python3 flow/stages.py check $(1) $(STAGE_ARGUMENTS) \
  || { test $$? -eq 3 && $(2) && python3 flow/stages.py stamp $(1) $(STAGE_ARGUMENTS); }

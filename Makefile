# Kerava-SRT

SHELL := /bin/bash
BUILD ?= build/kerava_srt
LANES ?= 3

RTL_FILES = $(sort $(wildcard rtl/*.sv))
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(abspath $(SYNTH_DIR)/kerava_srt.v)
FLOW_RESULTS = $(abspath $(BUILD))/results/asap7/kerava_srt/base

include tools/tools.mk

.PHONY: synth floorplan place picture

synth: $(SYNTH_NETLIST)

# Hand the netlist to the layout flow
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) place
	$(FLOW) 3_place.odb.def

picture: $(FLOW_RESULTS)/3_place.odb.def
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.odb.def PICTURE_PNG=runs/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

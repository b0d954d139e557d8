# Flow targets from RTL through placement

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD  ?= $(FLOW_ROOT)/build/flow
FLOW_TOP     = dlsync
FLOW_RTL    ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SDC    ?= $(FLOW_ROOT)/constraints/func.sdc
FLOW_SCAN   ?= 1
FLOW_SCRIPTS = $(wildcard $(addprefix $(FLOW_ROOT)/flow/,config.mk outline.mk macros.tcl pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl hooks/*.tcl))

SYNTH_DIR    = $(FLOW_BUILD)/synth
NETLIST      = $(SYNTH_DIR)/$(FLOW_TOP).v
RESULTS      = $(call ORFS_RESULTS,$(FLOW_BUILD))
REPORTS      = $(FLOW_BUILD)/reports
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
OUTLINE      = $(FLOW_BUILD)/outline.mk

# Settings that the layout run reads from the environment
export DLSYNC_SCAN     = $(FLOW_SCAN)
export DLSYNC_SDC_FILE = $(FLOW_SDC)
export DLSYNC_REPORTS  = $(REPORTS)

.PHONY: synth synth-counts floorplan place place-report place-check layout-picture flow-place equivalence

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(FLOW_RTL) $(FLOW_SDC) $(TOOLS_DIR)/synth.tcl
	$(call RUN_SYNTH,$(FLOW_TOP),$(FLOW_RTL),$(FLOW_SDC),$(SYNTH_DIR))

synth-counts: $(NETLIST)
	$(call RUN_SYNTH_COUNTS,$(FLOW_TOP),$(FLOW_RTL),$(FLOW_SDC),$(SYNTH_DIR))

# Outline from the netlist, unless flow/outline.mk holds the frozen one
$(OUTLINE): $(NETLIST) $(FLOW_ROOT)/flow/floorplan.py
	mkdir -p $(FLOW_BUILD)
	python3 $(FLOW_ROOT)/flow/floorplan.py --netlist $(NETLIST) --output $@ \
	  --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram7_64x21.lef

# Note the settings that the layout run takes from here, rewritten only when they change
FLOW_SETTINGS = $(FLOW_BUILD)/settings.txt
$(FLOW_SETTINGS): FORCE
	@mkdir -p $(FLOW_BUILD)
	@echo "scan $(FLOW_SCAN) sdc $(FLOW_SDC)" | cmp -s - $@ || echo "scan $(FLOW_SCAN) sdc $(FLOW_SDC)" > $@

.PHONY: FORCE
FORCE:

# Hand the netlist and constraints to the layout run; a change restarts it at the floorplan
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOW_SDC) $(OUTLINE) $(FLOW_SCRIPTS) $(FLOW_SETTINGS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/2_*.odb $(RESULTS)/3_*.odb
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@

# Floorplan, SRAMs, taps and power grid
floorplan: $(RESULTS)/1_2_yosys.v
	$(call RUN_ORFS,$(FLOW_BUILD),floorplan)

# Placement: global placement, scan stitch, pins, repair and legalization
place: $(RESULTS)/1_2_yosys.v
	$(call RUN_ORFS,$(FLOW_BUILD),place)

# Placed timing by clock group, and the placed layout as DEF
place-report: place
	mkdir -p $(REPORTS)
	$(call RUN_PNR_SCRIPT,$(FLOW_BUILD),$(FLOW_ROOT)/flow/report_placed.tcl,3_report_placed)

# Checks that stop the flow: endpoints, constraints, SRAMs and supplies
place-check: place
	$(call RUN_PNR_SCRIPT,$(FLOW_BUILD),$(FLOW_ROOT)/flow/check_placed.tcl,3_check_placed)

# Picture of the placed layout
layout-picture: place-report
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(FLOW_ROOT)/doc/layout_placed.png \
	  PLATFORM_LEF_DIR=$(PLATFORM_LEF) openroad -exit -no_splash $(FLOW_ROOT)/flow/picture.tcl

# Everything through placement, as CI runs it
flow-place: place-check place-report equivalence

# Equivalence of the synthesized netlist with the RTL
equivalence: $(NETLIST)
	$(call RUN_EQUIVALENCE,$(FLOW_TOP),$(FLOW_RTL),$(NETLIST),$(SYNTH_DIR)/stages,$(FLOW_BUILD)/equivalence)

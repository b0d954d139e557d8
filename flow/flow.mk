# Flow targets from RTL through placement

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD  ?= $(FLOW_ROOT)/build/flow
FLOW_TOP     = dlsync
FLOW_RTL    ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SDC    ?= $(FLOW_ROOT)/constraints/func.sdc
FLOW_SCAN   ?= 1
FLOW_SCRIPTS = $(wildcard $(addprefix $(FLOW_ROOT)/flow/,config.mk outline.mk macros.tcl pins.tcl pins_release_1.1.csv \
  hooks/io_placement_post.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl \
  hooks/floorplan_post.tcl hooks/place_skip_io_post.tcl hooks/resize_post.tcl hooks/pdn_post.tcl spares.tcl spares.csv))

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

.PHONY: synth synth-counts floorplan place place-report place-check pin-faults layout-picture flow-place equivalence
.PHONY: cts route eco finish gds final-report layout-routed-picture layout-floorplan-picture layout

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
	@echo "scan $(FLOW_SCAN) sdc $(FLOW_SDC) clk_core $(DLSYNC_CLK_CORE_PS) ps" | cmp -s - $@ || \
	  echo "scan $(FLOW_SCAN) sdc $(FLOW_SDC) clk_core $(DLSYNC_CLK_CORE_PS) ps" > $@

.PHONY: FORCE
FORCE:

# A stamp that holds the checksums of its inputs and is rewritten only when their content changes, so that a
# stage runs again for a changed input and never for a new date alone: $(1) stamp, $(2) inputs
define CONTENT_STAMP
@mkdir -p $(dir $(1))
@sha256sum $(2) | sed 's| $(FLOW_ROOT)/| |' | cmp -s - $(1) || sha256sum $(2) | sed 's| $(FLOW_ROOT)/| |' > $(1)
endef

START_STAMP = $(FLOW_BUILD)/stamps/start.sum
$(START_STAMP): $(NETLIST) $(OUTLINE) $(FLOW_SETTINGS) FORCE
	$(call CONTENT_STAMP,$@,$(NETLIST) $(FLOW_SDC) $(OUTLINE) $(FLOW_SCRIPTS) $(FLOW_SETTINGS))

# Hand the netlist and constraints to the layout run; a change restarts it at the floorplan
$(RESULTS)/1_2_yosys.v: $(START_STAMP)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/2_*.odb $(RESULTS)/3_*.odb
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@

# Spare plan from a routed DEF of the same floorplan, which gives the rows, taps and where each unit's cells lie.
# The count is what the utilization tolerance leaves over the synthesized cells in whole clusters, less one.
# Release 3.2's synthesis (run synth-5) leaves 88.0 um2 below 57.00%, or 30 clusters of 2.858 um2.
SPARE_PLAN_DEF    ?=
SPARE_PLAN_SOURCE ?= $(SPARE_PLAN_DEF)
SPARE_CLUSTERS    ?= 29
.PHONY: spare-plan
spare-plan:
	@test -n "$(SPARE_PLAN_DEF)" || { echo "spare-plan: give SPARE_PLAN_DEF, a routed DEF of this floorplan"; exit 1; }
	python3 $(FLOW_ROOT)/scripts/spare_plan.py --def $(SPARE_PLAN_DEF) --lef $(PICTURE_LEF) \
	  --max-clusters $(SPARE_CLUSTERS) --source "$(SPARE_PLAN_SOURCE)" --output $(FLOW_ROOT)/flow/spares.csv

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

# The pin checks, each seen failing on a planted fault
pin-faults: place
	mkdir -p $(REPORTS)
	$(call RUN_PNR_SCRIPT,$(FLOW_BUILD),$(FLOW_ROOT)/tests/pins/pin_faults.tcl,3_pin_faults)

# Picture of the placed layout. Every picture is drawn under build/pictures, and only make doc-pictures copies
# pictures into doc/, so that a layout or sign-off run leaves the checkout unchanged.
PICTURES = $(FLOW_ROOT)/build/pictures

layout-picture: place-report
	mkdir -p $(PICTURES)
	$(call RUN_PICTURE,$(RESULTS)/3_place.def,$(PICTURES)/layout_placed.png,$(FLOW_ROOT)/flow/picture.tcl)

# Everything through placement, as CI runs it
flow-place: place-check place-report equivalence

# Equivalence of the synthesized netlist with the RTL
equivalence: $(NETLIST)
	$(call RUN_EQUIVALENCE,$(FLOW_TOP),$(FLOW_RTL),$(NETLIST),$(SYNTH_DIR)/stages,$(FLOW_BUILD)/equivalence)

# A stage's scripts are noted in a stamp, and a change to them drops that stage's results and all later ones
STAMPS = $(FLOW_BUILD)/stamps
LOGS   = $(call ORFS_LOGS,$(FLOW_BUILD))
CTS_SCRIPTS    = $(addprefix $(FLOW_ROOT)/flow/,hooks/cts_pre.tcl hooks/cts_post.tcl clock_history.tcl clock_sram.tcl clock_half.tcl \
  clock_report.tcl scan_reorder.tcl report_unrepaired.tcl spares_keep.tcl spares_timing.tcl clock_depth.tcl sram_pin_slack.tcl)
ROUTE_SCRIPTS  = $(FLOW_ROOT)/flow/hooks/grt_pre.tcl $(FLOW_ROOT)/flow/repair_rounds.tcl
FINISH_SCRIPTS = $(FLOW_ROOT)/flow/hooks/final_report_pre.tcl

$(STAMPS)/%.sum: FORCE
	$(call CONTENT_STAMP,$@,$($(call uppercase,$*)_SCRIPTS))

uppercase = $(subst cts,CTS,$(subst route,ROUTE,$(subst finish,FINISH,$(1))))

$(STAMPS)/cts: $(STAMPS)/cts.sum
	mkdir -p $(STAMPS) && rm -f $(RESULTS)/4_*.odb $(RESULTS)/4_*.sdc && touch $@

$(STAMPS)/route: $(STAMPS)/route.sum $(STAMPS)/cts
	mkdir -p $(STAMPS) && rm -f $(RESULTS)/5_*.odb $(RESULTS)/5_*.sdc && touch $@

$(STAMPS)/finish: $(STAMPS)/finish.sum $(STAMPS)/route
	mkdir -p $(STAMPS) && rm -f $(RESULTS)/6_*.odb $(RESULTS)/6_*.sdc && touch $@

# Clock tree: SRAMs ahead of the flops, clk_half padded, setup and hold repaired at both corners
cts: place $(STAMPS)/cts
	$(call RUN_ORFS,$(FLOW_BUILD),cts)

# Global route, judged for overflow before the detailed route, then the detailed route and filler cells
route: cts $(STAMPS)/route
	$(call RUN_ORFS,$(FLOW_BUILD),grt)
	$(call CHECK_OVERFLOW,$(LOGS)/5_1_grt.log)
	$(call RUN_ORFS,$(FLOW_BUILD),route)

# Final timing with extracted parasitics at both corners, router checks and the clock report
final-report: finish
	mkdir -p $(REPORTS)
	$(call RUN_PNR_SCRIPT,$(FLOW_BUILD),$(FLOW_ROOT)/flow/report_routed.tcl,6_report_routed)

# Balance clk_half against clk_core on the extracted routed wires, then repair the routed database against
# extracted parasitics, in each mode's own constraints, only where setup, hold, slews or loads still fail. The
# result replaces the routed database, so the final stage runs again.
FLOW_ECO_MODES ?= func:$(FLOW_SDC) shift:$(FLOW_ROOT)/constraints/shift.sdc
ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,eco.tcl clock_balance.tcl spares_timing.tcl repair_rounds.tcl)
ECO_SUMS    = sha256sum $(RESULTS)/5_route.odb $(ECO_SCRIPTS) | sed 's| $(FLOW_ROOT)/| |'
eco: route
	@if ! $(ECO_SUMS) | cmp -s - $(STAMPS)/eco; then \
	  ( $(call RUN_PNR_SCRIPT,$(FLOW_BUILD),$(FLOW_ROOT)/flow/clock_balance.tcl,5_4_clock_balance) ) || exit 1; \
	  for entry in $(FLOW_ECO_MODES); do \
	    ( export DLSYNC_ECO_MODE=$${entry%%:*} DLSYNC_ECO_SDC=$${entry#*:}; \
	      $(call RUN_PNR_SCRIPT,$(FLOW_BUILD),$(FLOW_ROOT)/flow/eco.tcl,5_4_eco_$${entry%%:*}) ) || exit 1; \
	  done; \
	  $(ECO_SUMS) > $(STAMPS)/eco; \
	else \
	  echo "eco: the routed database and the ECO scripts are unchanged since the last ECO"; \
	fi

# Final database, DEF and netlist, with the final report
finish: eco $(STAMPS)/finish
	$(call RUN_ORFS,$(FLOW_BUILD),$(LOGS)/6_report.log $(RESULTS)/6_final.sdc)

# Merged GDS, streamed from the final DEF in its own folder so that the vias keep their LEF
gds: finish
	$(call RUN_ORFS,$(FLOW_BUILD),$(RESULTS)/6_final.gds)

# Picture of the routed layout
layout-routed-picture: finish
	mkdir -p $(PICTURES)
	PICTURE_RESOLUTION=0.33 $(call RUN_PICTURE,$(RESULTS)/6_final.def,$(PICTURES)/layout_routed.png,$(FLOW_ROOT)/flow/picture.tcl)

# Floorplan picture of the routed layout: SRAMs, cells coloured by unit and pin groups
PICTURE_LEF = $(addprefix $(PLATFORM_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef fakeram7_64x21.lef)
layout-floorplan-picture: finish
	mkdir -p $(PICTURES)
	python3 $(FLOW_ROOT)/flow/picture_floorplan.py --def $(RESULTS)/6_final.def --lef $(PICTURE_LEF) \
	  --output $(PICTURES)/layout_floorplan.png

# Copy the pictures of the last layout build into doc/, where the documents show them. Neither the layout nor the
# sign-off calls this.
DOC_PICTURES = layout_placed.png layout_routed.png layout_floorplan.png

.PHONY: doc-pictures
doc-pictures:
	@missing=""; for picture in $(DOC_PICTURES); do test -s $(PICTURES)/$$picture || missing="$$missing $$picture"; done; \
	if [ -n "$$missing" ]; then \
	  echo "doc-pictures: FAIL not drawn under $(PICTURES):$$missing (make layout-picture, make layout)"; exit 1; fi
	cp $(addprefix $(PICTURES)/,$(DOC_PICTURES)) $(FLOW_ROOT)/doc/
	@echo "doc-pictures: copied $(addprefix doc/,$(DOC_PICTURES)); name the run that drew them where the documents show them"

# Every SRAM clock pin of the routed layout driven through its own clock gate
.PHONY: sram-clock-check
sram-clock-check: finish
	python3 $(FLOW_ROOT)/scripts/check_sram_clocks.py --def $(RESULTS)/6_final.def

# Static drop of the routed layout, twice: as the final report computes it, and with the workload's activity, the
# typical corner and supply and the specification's SRAM power, which sign-off's drop analysis assumes. The final
# report's own figures rest on default activity at the slow corner (run ir-1). DROP_RESULTS may name another
# build's results, and GRADE must be the grade that the layout was signed off at.
DROP_RESULTS ?= $(RESULTS)
DROP_WORK    ?= $(FLOW_BUILD)/drop
DROP_CASES   ?= $(FLOW_ROOT)/tests/cases
DROP_LIMITS  ?= $(FLOW_ROOT)/signoff/dlsync.limits.toml
DROP_SCOPE   ?= dlsync_tb/dut
DROP_SAIF     = $(DROP_WORK)/workload.saif
DROP_LOGS     = $(call ORFS_LOGS,$(DROP_WORK))
DROP_MACRO_MW = $(shell python3 -c "import tomllib; power = tomllib.load(open('$(DROP_LIMITS)', 'rb'))['power']; \
  print(' '.join(f'{name} {mw}' for name, mw in power['macro_mw'].items()))")

.PHONY: drop-report
drop-report: $(if $(filter $(RESULTS),$(DROP_RESULTS)),finish)
	@test -n "$(DROP_MACRO_MW)" || { echo "drop-report: no [power] macro_mw in $(DROP_LIMITS)"; exit 1; }
	mkdir -p $(DROP_WORK) && rm -f $(DROP_WORK)/drop_*.txt $(DROP_SAIF)
	python3 $(FLOW_ROOT)/scripts/cell_models.py --netlist $(DROP_RESULTS)/6_final.v --output $(DROP_WORK)/cells.v
	$(call RUN_WORKLOAD_ACTIVITY,$(DROP_WORK)/cells.v,$(DROP_RESULTS)/6_final.v,$(DROP_CASES),$(DROP_SAIF),$(DROP_WORK)/workload.log)
	@for mode in stock workload; do \
	  echo "drop-report: $$mode"; \
	  ( export DLSYNC_DROP_MODE=$$mode DLSYNC_DROP_RESULTS=$(DROP_RESULTS) DLSYNC_DROP_REPORTS=$(DROP_WORK) \
	      DLSYNC_DROP_SAIF=$(DROP_SAIF) DLSYNC_DROP_SCOPE=$(DROP_SCOPE) DLSYNC_MACRO_MW='$(DROP_MACRO_MW)'; \
	    $(call RUN_PNR_SCRIPT,$(DROP_WORK),$(FLOW_ROOT)/flow/report_drop.tcl,6_drop_$$mode) > /dev/null ) || \
	    { tail -20 $(DROP_LOGS)/6_drop_$$mode.log; exit 1; }; \
	  test $$(grep -c ' worst ' $(DROP_WORK)/drop_$$mode.txt) -eq 2 || \
	    { echo "drop-report: FAIL no worst pin of both nets in $(DROP_WORK)/drop_$$mode.txt"; exit 1; }; \
	done
	@echo "drop-report: the final report's own figures"
	@grep -E 'Net  |Total power|Supply voltage|Worstcase IR drop|Percentage drop' \
	  $(subst /results/,/logs/,$(DROP_RESULTS))/6_report.log || echo "drop-report: no final report log beside $(DROP_RESULTS)"
	@for mode in stock workload; do echo "drop-report: $$mode"; cat $(DROP_WORK)/drop_$$mode.txt; done

# Everything from placement to the GDS
layout: gds final-report sram-clock-check layout-routed-picture layout-floorplan-picture

# ---------------------------------------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL: the last netlist through placement, after the scan swap, the
# scan stitch and the placement repair

PLACED_NETLIST_DIR  = $(FLOW_BUILD)/placed_netlist
PLACED_NETLIST      = $(PLACED_NETLIST_DIR)/$(FLOW_TOP).v
PLACED_EQ_NETLIST   = $(PLACED_NETLIST_DIR)/$(FLOW_TOP)_check.v
PLACED_EQ_DIR       = $(FLOW_BUILD)/equivalence_placed
PLACED_EQ_LEFT_OUT  = scan_out

.PHONY: equivalence-placed
equivalence-placed: place
	@stale="$$(find $(FLOW_RTL) -newer $(NETLIST))"; if [ -n "$$stale" ]; then \
	  echo "equivalence-placed: RTL changed after synthesis, rerun synth and place: $$stale"; exit 1; fi
	@cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || \
	  { echo "equivalence-placed: the placed design was not made from $(NETLIST)"; exit 1; }
	$(call WRITE_PLACED_NETLIST,$(RESULTS)/3_place.odb,$(PLACED_NETLIST),$(PLACED_EQ_NETLIST),$(PLACED_EQ_LEFT_OUT),$(PLACED_NETLIST_DIR)/write.log)
	$(call RUN_EQUIVALENCE_PLACED,$(FLOW_TOP),$(FLOW_RTL),$(PLACED_EQ_NETLIST),$(SYNTH_DIR)/stages,$(PLACED_EQ_DIR),$(PLACED_EQ_LEFT_OUT))

flow-place: equivalence-placed

# Hold repair at global route on the tree stage's database, in one call and in rounds, each from the same start
# (review item R12)
.PHONY: hold-rounds-compare
hold-rounds-compare: cts
	for style in single rounds; do \
	  ( export DLSYNC_HOLD_STYLE=$$style; \
	    $(call RUN_PNR_SCRIPT,$(FLOW_BUILD),$(FLOW_ROOT)/tests/hold_rounds/compare.tcl,9_hold_$$style) ) || exit 1; \
	done
	grep -h '^hold_compare:' $(LOGS)/9_hold_single.log $(LOGS)/9_hold_rounds.log | tee $(REPORTS)/hold_rounds_compare.txt

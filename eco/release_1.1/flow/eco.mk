# Release 1.1: the ECO on the routed 1.0 database
#
# The 1.0 sources and scripts stay as they are, so the 1.0 database is rebuilt first. The patches in eco/ are
# applied to a copy of the RTL and the reference model, whose cases are generated again in the copy.

ECO_DIR     ?= $(abspath $(BUILD))/eco
ECO_PATCHES  = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SOURCES  = $(ECO_DIR)/src
ECO_STAMP    = $(ECO_SOURCES)/patched.txt
ECO_RTL      = $(addprefix $(ECO_SOURCES)/rtl/,$(notdir $(FLOW_RTL)))
ECO_SDC      = $(ECO_SOURCES)/constraints/func.sdc
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_NETLIST  = $(ECO_SYNTH)/$(FLOW_TOP).v
ECO_FLOW     = $(ECO_DIR)/flow
ECO_RESULTS  = $(call ORFS_RESULTS,$(ECO_FLOW))
ECO_REPORTS  = $(subst /results/,/reports/,$(ECO_RESULTS))
ECO_START    = $(RESULTS)/6_final.odb
ECO_SCRIPT   = $(FLOW_ROOT)/flow/eco_release.tcl

.PHONY: eco-sources eco-synth eco-layout

# Patched copy of the RTL, the reference model with its cases, and the constraints
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(FLOW_RTL) $(wildcard $(FLOW_ROOT)/model/*.py $(FLOW_ROOT)/constraints/*.sdc)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/tests
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/model $(FLOW_ROOT)/constraints $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do echo "eco-sources: $$patch"; patch -p1 -d $(ECO_SOURCES) < $$patch; done
	cd $(ECO_SOURCES) && python3 model/cases.py > cases.log
	sha256sum $(ECO_PATCHES) > $@

# Synthesis of the patched RTL, which the ECO database is proved against
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(TOOLS_DIR)/synth.tcl
	$(call RUN_SYNTH,$(FLOW_TOP),$(ECO_RTL),$(ECO_SDC),$(ECO_SYNTH))

# The ECO on the routed 1.0 database, then the final stage and the GDS of 1.1 in a folder of their own
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) $(ECO_SCRIPT) $(ECO_NETLIST)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_SDC) $(ECO_RESULTS)/1_2_yosys.sdc
	rm -f $(ECO_RESULTS)/6_*
	export DLSYNC_ECO_START=$(ECO_START) DLSYNC_REPORTS=$(ECO_REPORTS) DLSYNC_SDC_FILE=$(ECO_SDC); \
	  $(call RUN_PNR_SCRIPT,$(ECO_FLOW),$(ECO_SCRIPT),6_0_eco_release)
	cat $(ECO_REPORTS)/eco_release.txt | cut -c1-300

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_SDC) $(ECO_RESULTS)/6_final.sdc
	cp $(subst /results/,/reports/,$(RESULTS))/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	$(call RUN_ORFS,$(ECO_FLOW),do-6_report)
	$(call RUN_ORFS,$(ECO_FLOW),do-gds)

# Slack on the paths that the ECO touches, on the 1.0 and the 1.1 database, each with its sign-off parasitics
ECO_PATHS_BEFORE ?= $(abspath $(BUILD))/signoff/dlsync/parasitics
ECO_PATHS_AFTER  ?= $(abspath $(BUILD))/signoff/dlsync-eco/parasitics
ECO_PATHS_WORK    = $(ECO_DIR)/paths
ECO_PATHS_LOGS    = $(call ORFS_LOGS,$(ECO_PATHS_WORK))

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS_WORK) $(ECO_REPORTS)
	for run in before:$(ECO_START):$(ECO_PATHS_BEFORE) after:$(ECO_RESULTS)/6_final.odb:$(ECO_PATHS_AFTER); do \
	  IFS=: read label database parasitics <<< "$$run"; \
	  sdc=$(FLOW_SDC); [ $$label = before ] || sdc=$(ECO_SDC); \
	  for mode in func:$$sdc shift:$(FLOW_ROOT)/constraints/shift.sdc; do \
	    ( export DLSYNC_PATHS_MODE=$${mode%%:*} DLSYNC_PATHS_SDC=$${mode#*:} DLSYNC_PATHS_DB=$$database \
	        DLSYNC_PATHS_SPEF=$$parasitics; \
	      $(call RUN_PNR_SCRIPT,$(ECO_PATHS_WORK),$(FLOW_ROOT)/flow/eco_paths.tcl,paths_$${label}_$${mode%%:*}) \
	        > /dev/null ) || exit 1; \
	    grep '^eco_paths:' $(ECO_PATHS_LOGS)/paths_$${label}_$${mode%%:*}.log | sed "s/^eco_paths:/$$label/"; \
	  done; \
	done | tee $(ECO_REPORTS)/eco_paths.txt
	@test $$(grep -c ' ps$$' $(ECO_REPORTS)/eco_paths.txt) -eq 64 || \
	  { echo "eco-paths: FAIL expected 64 lines of slack"; exit 1; }
	@! grep -q ' - ps' $(ECO_REPORTS)/eco_paths.txt || { echo "eco-paths: FAIL a path was not found"; exit 1; }

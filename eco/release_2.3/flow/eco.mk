# Release 2.3: a metal-only change on the routed database of release 2.2
#
# The sources and scripts of release 2.2 stay as they are, so its routed database is built first and checked
# against its released checksum. The patches in eco/ go onto a copy of the RTL, the reference model and the
# constraints, whose cases are generated again in the copy.

ECO_DIR       ?= $(abspath $(BUILD))/eco
ECO_PATCHES    = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SOURCES    = $(ECO_DIR)/src
ECO_STAMP      = $(ECO_SOURCES)/patched.txt
ECO_RTL        = $(addprefix $(ECO_SOURCES)/rtl/,$(notdir $(FLOW_RTL)))
ECO_SDC        = $(ECO_SOURCES)/constraints/func.sdc
ECO_SYNTH      = $(ECO_DIR)/synth
ECO_NETLIST    = $(ECO_SYNTH)/$(FLOW_TOP).v
ECO_FLOW       = $(ECO_DIR)/flow
ECO_RESULTS    = $(call ORFS_RESULTS,$(ECO_FLOW))
ECO_REPORTS    = $(subst /results/,/reports/,$(ECO_RESULTS))
ECO_START      = $(RESULTS)/6_final.odb
ECO_SCRIPT     = $(FLOW_ROOT)/flow/eco_unlock.tcl
ECO_START_SUMS = $(FLOW_ROOT)/eco/release_2.2.sha256

.PHONY: eco-sources eco-synth eco-start eco-layout

# Patched copy of the RTL, the reference model with its cases, and the constraints
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(FLOW_RTL) $(wildcard $(FLOW_ROOT)/model/*.py $(FLOW_ROOT)/constraints/*.sdc)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/tests
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/model $(FLOW_ROOT)/constraints $(ECO_SOURCES)/
	cp -r $(FLOW_ROOT)/tests/cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do echo "eco-sources: $$patch"; patch -p1 -d $(ECO_SOURCES) < $$patch; done
	cd $(ECO_SOURCES) && python3 model/cases.py > cases.log
	sha256sum $(ECO_PATCHES) > $@

# Synthesis of the patched RTL, which the changed database is proved against
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(TOOLS_DIR)/synth.tcl
	$(call RUN_SYNTH,$(FLOW_TOP),$(ECO_RTL),$(ECO_SDC),$(ECO_SYNTH))

# The start: release 2.2's routed DEF and netlist, byte for byte those of its release
eco-start: layout
	cd $(RESULTS) && sha256sum --check $(ECO_START_SUMS)

# The change on the routed database, then the final stage and the GDS of 2.3 in a folder of their own
eco-layout: $(ECO_RESULTS)/6_final.gds

# The start is checked by its checksums, so it comes in as an order-only step, and the views' rule for a missing
# final database is never asked for it
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SCRIPT) $(ECO_STAMP) | eco-start
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_SDC) $(ECO_RESULTS)/1_2_yosys.sdc
	rm -f $(ECO_RESULTS)/6_*
	export DLSYNC_ECO_START=$(ECO_START) DLSYNC_REPORTS=$(ECO_REPORTS) DLSYNC_SDC_FILE=$(ECO_SDC); \
	  $(call RUN_PNR_SCRIPT,$(ECO_FLOW),$(ECO_SCRIPT),6_0_eco_unlock)
	cat $(ECO_REPORTS)/eco_unlock.txt | cut -c1-300

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_SDC) $(ECO_RESULTS)/6_final.sdc
	cp $(subst /results/,/reports/,$(RESULTS))/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	$(call RUN_ORFS,$(ECO_FLOW),do-6_report)
	$(call RUN_ORFS,$(ECO_FLOW),do-gds)

# Slack on the paths that the change touches, on release 2.3's database with its sign-off parasitics
ECO_PATHS_SPEF ?= $(abspath $(BUILD))/signoff/dlsync-eco/parasitics
ECO_PATHS_WORK  = $(ECO_DIR)/paths
ECO_PATHS_LOGS  = $(call ORFS_LOGS,$(ECO_PATHS_WORK))

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS_WORK) $(ECO_REPORTS)
	for mode in func shift; do \
	  ( export DLSYNC_PATHS_MODE=$$mode DLSYNC_PATHS_SDC=$(ECO_SOURCES)/constraints/$$mode.sdc \
	      DLSYNC_PATHS_DB=$(ECO_RESULTS)/6_final.odb DLSYNC_PATHS_SPEF=$(ECO_PATHS_SPEF); \
	    $(call RUN_PNR_SCRIPT,$(ECO_PATHS_WORK),$(FLOW_ROOT)/flow/eco_paths.tcl,paths_$$mode) > /dev/null ) || exit 1; \
	  grep '^eco_paths:' $(ECO_PATHS_LOGS)/paths_$$mode.log; \
	done | tee $(ECO_REPORTS)/eco_paths.txt
	@test $$(grep -c ' ps$$' $(ECO_REPORTS)/eco_paths.txt) -eq 15 || \
	  { echo "eco-paths: FAIL expected 15 lines of slack"; exit 1; }
	@! grep -q ' - ps' $(ECO_REPORTS)/eco_paths.txt || { echo "eco-paths: FAIL a path was not found"; exit 1; }
	@! grep -q ' -[0-9.]* ps' $(ECO_REPORTS)/eco_paths.txt || { echo "eco-paths: FAIL a path has negative slack"; exit 1; }

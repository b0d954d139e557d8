# Tool command lines

TOOLS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_ROOT  := $(abspath $(TOOLS_DIR)/..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_THREADS ?= 8

GATESYN = gatesyn
LAYPNR  = /usr/local/bin/laypnr
EQCHECK = eqcheck

# Slow-corner libraries for synthesis: LVT first, as it sets the units, SRAMs last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach m,fakeram_256x128 fakeram7_64x256 fakeram7_64x21,$(ASAP7_LIB_DIR)/$(m).lib)

# The platform's barred cells, the flop without a scan twin, scan flops and
# clock gates, which come only from the RTL and the scan swap
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

# Clock gate that synthesis puts on registers with an enable; empty for none
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R

# Units of the plan, for the cell counts
SYNTH_UNITS = dlsync_input dlsync_correlator dlsync_energy dlsync_control \
  dlsync_resampler dlsync_output dlsync_registers

# Synthesis: $(1) top, $(2) sources, $(3) SDC, $(4) output folder
define RUN_SYNTH
mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT_DIR='$(4)' \
SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_THREADS=$(FLOW_THREADS) SYNTH_UNITS= \
  $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 || (tail -40 $(4)/synth.log; false)
grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(4)/synth.log || true
endef

# Cell counts by unit, from a build that keeps the units apart: same arguments
define RUN_SYNTH_COUNTS
mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT_DIR='$(4)' \
SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_THREADS=$(FLOW_THREADS) \
SYNTH_UNITS='$(SYNTH_UNITS)' \
  $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(4)/counts.log 2>&1 || (tail -40 $(4)/counts.log; false)
python3 $(TOOLS_DIR)/unit_counts.py --usage $(4)/unit_usage.txt --flat $(4)/cell_usage.txt \
  --netlist $(4)/$(1).v > $(4)/unit_counts.txt
cat $(4)/unit_counts.txt
endef

# OpenROAD-flow-scripts on the place-and-route tool: $(1) work folder, $(2) targets
ORFS_RESULTS = $(1)/results/asap7/dlsync/base
ORFS_LOGS    = $(1)/logs/asap7/dlsync/base

# The tree builder's own options: a bound on skew, without which it spends skew on timing
LAYPNR_CTS_OPTIONS = -max_skew 20

# The repair's own options at global route and in the routed ECO: only steps that change a few cells, each
# timed. Without it, one endpoint near its aim at global route resized every cell (run clock-1).
LAYPNR_REPAIR_OPTIONS = -few_cells

define RUN_ORFS
mkdir -p $(1) && cd $(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOOLS_ROOT)/flow/config.mk WORK_HOME=$(1) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DLSYNC_CTS_OPTIONS='$(LAYPNR_CTS_OPTIONS)' \
  DLSYNC_REPAIR_OPTIONS='$(LAYPNR_REPAIR_OPTIONS)' \
  -o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc $(2)
endef

# A script of OpenROAD commands in the flow's setting: $(1) work folder, $(2) script, $(3) log stem
define RUN_PNR_SCRIPT
cd $(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOOLS_ROOT)/flow/config.mk WORK_HOME=$(1) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DLSYNC_CTS_OPTIONS='$(LAYPNR_CTS_OPTIONS)' \
  DLSYNC_REPAIR_OPTIONS='$(LAYPNR_REPAIR_OPTIONS)' \
  -o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc \
  run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)
endef

# A layout picture from a DEF, drawn by OpenROAD: $(1) DEF, $(2) image, $(3) script
define RUN_PICTURE
QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) IMAGE_FILE=$(2) PLATFORM_LEF_DIR=$(PLATFORM_LEF) \
  openroad -exit -no_splash $(3)
endef

# Equivalence of a netlist with the RTL: $(1) top, $(2) sources, $(3) netlist, $(4) stages folder,
# $(5) work folder. The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
EQCHECK_CLOCKS = clk_core clk_half clk_dfe clk_reg
EQCHECK_WALL_S = 1800
comma := ,
define RUN_EQUIVALENCE
rm -rf $(5) && mkdir -p $(5)/in
cp $(3) $(5)/in/net.v
cp -r $(4) $(5)/in/stages
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) -o $(5)/in/ref.v --findings $(5)/in/findings.txt $(2) \
  > $(5)/ref.log 2>&1 || (tail -20 $(5)/ref.log; false)
cd $$(realpath $(5)) && { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQCHECK_CLOCKS),'$(clock)'))]"; \
  echo "hints: ['in/stages']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > job.yaml && status=0 && { $(EQCHECK) --config job.yaml > verdict.txt 2>&1 || status=$$?; }; \
  tail -3 verdict.txt; echo "equivalence: exit $$status (only 0 passes)"; exit $$status
endef

# Fail on any overflow left in the router's last congestion report: $(1) global route log
define CHECK_OVERFLOW
awk '/GRT-0096/ { report = 1 } report && /^Total/ { last = $$0; overflow = $$NF; report = 0 } \
  /GRT-9010/ { last = $$0; overflow = $$3 } \
  END { if (last == "") { print "overflow: no congestion report in $(1)"; exit 1 } \
        print "overflow: " last; if (overflow != 0) { print "overflow: " overflow " gcell edges over capacity"; exit 1 } }' $(1)
endef

# ---------------------------------------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL (target equivalence-placed in flow/flow.mk)

EQCHECK_PLACED_WALL_S  ?= 240
EQCHECK_PLACED_THREADS ?= $(FLOW_THREADS)

# Placed netlist from the placed database: $(1) database, $(2) whole netlist, $(3) netlist for the check,
# $(4) outputs that the check leaves out, $(5) log
define WRITE_PLACED_NETLIST
mkdir -p $(dir $(2)) $(dir $(3))
PLACED_DB=$(1) PLACED_NETLIST=$(2) PLACED_CHECK_NETLIST=$(3) PLACED_REMOVE_PORTS='$(4)' \
  $(LAYPNR) -exit -no_splash -threads 1 $(TOOLS_ROOT)/flow/placed_netlist.tcl > $(5) 2>&1 || (tail -20 $(5); false)
grep '^placed_netlist:' $(5)
endef

# Placed netlist against the RTL: $(1) top, $(2) sources, $(3) netlist for the check, $(4) stages folder,
# $(5) work folder, $(6) outputs left out of both. The scan outputs carry the chains, which the RTL ties off,
# and scan_en is held low, so the scan flops, chains and lockup latches are checked in functional mode only.
define RUN_EQUIVALENCE_PLACED
rm -rf $(5) && mkdir -p $(5)/in
cp $(3) $(5)/in/net.v
cp -r $(4) $(5)/in/stages
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(6)) \
  -o $(5)/in/ref.v --findings $(5)/in/findings.txt $(2) > $(5)/ref.log 2>&1 || (tail -20 $(5)/ref.log; false)
cd $$(realpath $(5)) && { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQCHECK_CLOCKS),'$(clock)'))]"; \
  echo "hints: ['in/stages']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: $(EQCHECK_PLACED_WALL_S)"; \
  echo "threads: $(EQCHECK_PLACED_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > job.yaml && echo "equivalence-placed: checking $(3) in $(5), budget $(EQCHECK_PLACED_WALL_S) s" && \
  status=0; $(EQCHECK) --config job.yaml > verdict.txt 2>&1 || status=$$?; \
  tail -3 verdict.txt; echo "equivalence-placed: exit $$status (only 0 passes)"; exit $$status
endef

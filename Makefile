# Dolina-DLSYNC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := build
RUNS := workload fraction track multipath void edge resets host range
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIGNOFF_CONFIG := signoff/dlsync.toml

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include tools/views.mk
include flow/views.mk

.PHONY: help cases test-model lint sim bench-verilator signoff-ci signoff-early check-targets ci signoff signoff-run
.PHONY: eco-signoff-run eco-own-checks eco-views eco-signoff-ci

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make test-model     checks of the reference model"
	@echo "make lint           lint the RTL"
	@echo "make sim            every bench run in the simulator (four states)"
	@echo "make bench-verilator every bench run in Verilator"
	@echo "make synth | floorplan | place | place-report | place-check | layout-picture"
	@echo "make layout-floorplan-picture  the routed block with SRAMs, units and pin groups"
	@echo "make signoff-ci     sign-off of lock, design, bench and mutants"
	@echo "make signoff-early  sign-off's early checks on the placed DEF"
	@echo "make check-targets  floorplan and scan targets of the placed design"
	@echo "make layout         the flow from synthesis to the routed, filled GDS"
	@echo "make own-checks     the project's own checks of the routed design"
	@echo "make views          hand-off views: GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF,"
	@echo "                    constraints of both modes, hold report"
	@echo "make views-sdc-faults  the constraints read-back, shown failing on planted faults"
	@echo "make eco-layout     release 1.1: the ECO on the routed 1.0 database, with its final database and GDS"
	@echo "make eco-paths      slack on the paths that the ECO touches, before and after"
	@echo "make eco-own-checks | eco-views  the own checks and the hand-off views of release 1.1"
	@echo "make signoff        both releases: layout, ECO, both sign-off runs, own checks and the views of 1.1"
	@echo "make ci             everything that CI runs"

# Reference model and generated cases
cases:
	python3 model/cases.py

test-model:
	python3 -m pytest -q tests/test_model.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-LATCH --top-module dlsync $(RTL_FILES) $(wildcard tb/models/*.v)

# Bench in the simulator, one log a run
sim: $(addprefix $(BUILD)/sim/,$(addsuffix .log,$(RUNS)))

$(BUILD)/sim/%.log: $(RTL_FILES) tb/dlsync_tb.sv $(wildcard tb/models/*.v) tests/cases/%/meta.hex
	@echo "sim: run $*"
	$(call RUN_BENCH,$*,$@.tmp)
	mv $@.tmp $@

# Bench in Verilator, as sign-off runs it
bench-verilator: $(addprefix $(BUILD)/verilator/,$(addsuffix .log,$(RUNS)))

$(BUILD)/verilator/dlsync_tb: $(SIM_SOURCES)
	$(call BUILD_BENCH_VERILATOR,$(BUILD)/verilator)

$(BUILD)/verilator/%.log: $(BUILD)/verilator/dlsync_tb tests/cases/%/meta.hex
	@echo "verilator: run $*"
	$(call RUN_BENCH_VERILATOR,$<,$*,$@.tmp)
	mv $@.tmp $@

# Sign-off of the sources, and of the placed design's constraints
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

signoff-early: place-report
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

# Floorplan and scan targets of the placed design
check-targets: place-report
	python3 scripts/check_targets.py --def $(RESULTS)/3_place.def --config flow/config.mk

# Whole sign-off. Release 1.0 is rebuilt from a clean checkout, and the release 1.1 ECO is made on its routed
# database. One sign-off run goes at a time, with the own checks of the other release beside it, and then the
# own checks of 1.1, the slack on the ECO's paths and the views of 1.1.
SIGNOFF_ECO_CONFIG := signoff/dlsync_eco.toml
SIGNOFF_LOGS := $(BUILD)/logs
ECO_CHECKS = CHECKS_RESULTS=$(BUILD)/eco/flow/results/asap7/dlsync/base CHECKS_BUILD=$(BUILD)/checks-eco \
  CHECKS_PARASITICS=$(BUILD)/signoff/dlsync-eco/parasitics CHECKS_XPROP_ARGS=+scan_out_zero \
  CHECKS_CONSTRAINTS=$(BUILD)/eco/src/constraints
ECO_VIEWS = VIEWS_FROM=$(abspath $(BUILD))/eco/flow/results/asap7/dlsync/base VIEWS_DIR=$(abspath $(BUILD))/views-1.1 \
  VIEWS_SIGNOFF=$(abspath $(BUILD))/signoff/dlsync-eco/parasitics VIEWS_CONSTRAINTS=$(abspath $(BUILD))/eco/src/constraints

signoff: layout
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory eco-layout || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	if [ $$status -eq 0 ]; then \
	  echo "signoff: sign-off of release 1.1 in the background, log $(SIGNOFF_LOGS)/eco-signoff-run.log"; \
	  $(MAKE) --no-print-directory eco-signoff-run > $(SIGNOFF_LOGS)/eco-signoff-run.log 2>&1 & release11=$$!; \
	fi; \
	$(MAKE) --no-print-directory own-checks CHECKS_PARASITICS=$(BUILD)/signoff/dlsync/parasitics || status=1; \
	if [ -n "$$release11" ]; then \
	  wait $$release11 || status=1; \
	  tail -3 $(SIGNOFF_LOGS)/eco-signoff-run.log; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; \
	  $(MAKE) --no-print-directory eco-paths || status=1; \
	  $(MAKE) --no-print-directory eco-views || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off, see above and signoff/pending"; fi; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8

eco-signoff-run: eco-layout
	signoff run $(SIGNOFF_ECO_CONFIG) -j 8

# Own checks and views of release 1.1
eco-own-checks: eco-layout
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

eco-views: eco-layout
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

# Sign-off of the release 1.1 sources, as CI runs it
eco-signoff-ci: eco-sources
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco-ci

# Everything that CI runs
ci: test-model signoff-ci eco-signoff-ci flow-place signoff-early check-targets
	@echo "ci: all steps passed"

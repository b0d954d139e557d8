# Dolina-DLSYNC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := build
RUNS := workload fraction track multipath void edge resets host range unlock
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIGNOFF_CONFIG := signoff/dlsync.toml
PIN_START := $(BUILD)/pins/release_1.1.def

# The grade: clk_core's period, which the constraints read from DLSYNC_CLK_CORE_PS and the bench from
# +period_ns. The layout closes at the fast grade, 1,125 MHz; GRADE=1062 gives 1,062.5 MHz.
GRADE ?= 1125
ifeq ($(GRADE),1125)
CLK_CORE_PS    := 888.889
CORE_PERIOD_NS := 0.888889
else ifeq ($(GRADE),1062)
CLK_CORE_PS    := 941.1765
CORE_PERIOD_NS := 0.941177
else
$(error GRADE is 1125 or 1062, not $(GRADE))
endif
export DLSYNC_CLK_CORE_PS := $(CLK_CORE_PS)

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include scripts/checks.mk
include tools/views.mk
include flow/views.mk

.PHONY: lef-pins help cases test-model lint sim bench-verilator sram-data sram-data-faults signoff-ci signoff-ci-1062 signoff-early check-targets ci signoff signoff-run power-window gate-cost

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make test-model     checks of the reference model"
	@echo "make lint           lint the RTL"
	@echo "make sim            every bench run in the simulator (four states)"
	@echo "make bench-verilator every bench run in Verilator"
	@echo "make sram-data      no data-pin change at an idle SRAM over every bench run of the RTL"
	@echo "make sram-data-faults  the same check on the energy banks' write-data gates stuck open, where it must fail"
	@echo "make synth | floorplan | place | place-report | place-check | layout-picture"
	@echo "make layout-floorplan-picture  the routed block with SRAMs, units and pin groups"
	@echo "                    (every picture is drawn under build/pictures)"
	@echo "make doc-pictures   copy the pictures of the last layout build into doc/"
	@echo "make signoff-ci     sign-off of lock, design, bench, coverage and mutants at 1,125 MHz"
	@echo "make signoff-ci-1062  sign-off of lock, design and bench at 1,062.5 MHz"
	@echo "make signoff-early  sign-off's early checks on the placed DEF"
	@echo "make check-targets  floorplan and scan targets of the placed design"
	@echo "make pin-faults     the pin table's checks, each shown failing on a planted fault"
	@echo "make layout         the flow from synthesis to the routed, filled GDS"
	@echo "make drop-report    static drop as the final report takes it and at the workload's power and typical supply"
	@echo "make own-checks     the project's own checks of the routed design"
	@echo "make xprop-faults   the unknown-output bench on a netlist with STATUS bit 11's read data open, where it must fail"
	@echo "make spare-report   spare cells of the placed design against flow/spares.csv"
	@echo "make spare-faults   the spare report and utilization target, each shown failing on planted faults"
	@echo "make views          hand-off views: GDS, LEF, netlist and SPEF, and for each grade Liberty of both modes"
	@echo "                    at SS, TT and FF, constraints of both modes and hold report"
	@echo "make views-sdc-faults  the constraints read-back of GRADE, shown failing on planted faults"
	@echo "make signoff-run    sign-off of GRADE (1125 or 1062) on the layout"
	@echo "make power-window   sign-off's power over the workload's steady window at GRADE, both power figures split"
	@echo "make gate-cost      the energy banks' write-data gates at GRADE: their power against what they save"
	@echo "make lef-pins       the abstract's LEF PIN sections against release 2.3's"
	@echo "make lef-pins-faults  the LEF PIN comparison, shown failing on planted faults"
	@echo "make signoff        release 3.2: layout, sign-off of both grades, own checks, power, gate cost, views, LEF pins"
	@echo "make unlock-sim     the register core's UNLOCK: set, cleared, and kept by an event over a clear"
	@echo "make unlock-sim-fault  the same bench with the clear winning, where it must fail"
	@echo "make regport-sim    the register block with a request held or lowered across core and port resets, at both grades"
	@echo "make regport-sim-fault  the same bench with reg_ack kept through a core reset, where it must fail"
	@echo "make regport-sim-drop-fault  the same bench with a request lowered across a reset still acknowledged,"
	@echo "                    where it must fail"
	@echo "make ci             everything that CI runs"

# Reference model and generated cases
cases:
	python3 model/cases.py

test-model:
	python3 -m pytest -q tests/test_model.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-LATCH --top-module dlsync $(RTL_FILES) $(wildcard tb/models/*.v)

# Data pins of every SRAM over every bench run of the RTL, with the monitor bound into the SRAM wrappers: no
# change at an SRAM that writes at neither edge (specification, SRAM clock gates and Energy banks' write data)
SRAM_DATA_MONITOR := tests/sram_data/sram_data_monitor.sv
SRAM_COUNT := 11
SRAM_DATA := $(BUILD)/sram_data

sram-data: $(addprefix $(SRAM_DATA)/rtl/,$(addsuffix .log,$(RUNS))) scripts/sram_data_pins.py
	python3 scripts/sram_data_pins.py --expect $(SRAM_COUNT) $(filter %.log,$^)

$(SRAM_DATA)/rtl/%.log: $(RTL_FILES) tb/dlsync_tb.sv $(wildcard tb/models/*.v) tests/cases/%/meta.hex $(SRAM_DATA_MONITOR)
	@echo "sram-data: run $*"
	$(call RUN_BENCH_MONITOR,$*,$@.tmp,$(RTL_FILES))
	mv $@.tmp $@

# The same check on a copy of the RTL whose energy banks take the shared write data ungated: the bench passes,
# and the check must fail at every energy bank
SRAM_DATA_FAULT := $(SRAM_DATA)/energy_gate_open
sram-data-faults: $(RTL_FILES) tests/sram_data/energy_gate_open.patch scripts/sram_data_pins.py $(SRAM_DATA_MONITOR)
	rm -rf $(SRAM_DATA_FAULT) && mkdir -p $(SRAM_DATA_FAULT) && cp -r rtl $(SRAM_DATA_FAULT)/
	patch -s -p1 -d $(SRAM_DATA_FAULT) < tests/sram_data/energy_gate_open.patch
	$(call RUN_BENCH_MONITOR,workload,$(SRAM_DATA_FAULT)/workload.log,$(addprefix $(SRAM_DATA_FAULT)/,$(RTL_FILES)))
	@status=0; python3 scripts/sram_data_pins.py --expect $(SRAM_COUNT) $(SRAM_DATA_FAULT)/workload.log \
	  > $(SRAM_DATA_FAULT)/judge.txt || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(SRAM_DATA_FAULT)/judge.txt; \
	  echo "sram-data-faults: FAIL the check gave exit $$status on the open gates, not 1"; exit 1; fi; \
	grep -q '^BENCH PASS$$' $(SRAM_DATA_FAULT)/workload.log || { echo "sram-data-faults: FAIL the bench did not pass"; exit 1; }; \
	for bank in 0 1 2 3; do \
	  grep -q "^sram-data: FAIL workload: energy_window.bank\[$$bank\].ram data pins changed" $(SRAM_DATA_FAULT)/judge.txt \
	    || { cat $(SRAM_DATA_FAULT)/judge.txt; echo "sram-data-faults: FAIL no miss at energy bank $$bank"; exit 1; }; \
	done; \
	grep '^sram-data: FAIL' $(SRAM_DATA_FAULT)/judge.txt; \
	if grep '^sram-data: FAIL' $(SRAM_DATA_FAULT)/judge.txt | grep -v 'energy_window.bank'; then \
	  echo "sram-data-faults: FAIL misses outside the energy banks"; exit 1; fi; \
	echo "sram-data-faults: pass: the bench passed, and the check failed at all four energy banks and nowhere else"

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

# Sign-off of the sources at both grades, and of the placed design's constraints
SIGNOFF_CI_JOBS ?= 3

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(SIGNOFF_CI_JOBS)

signoff-ci-1062:
	signoff run signoff/dlsync_1062.toml --only lock,design,bench --out $(BUILD)/signoff/ci-1062 -j $(SIGNOFF_CI_JOBS)

signoff-early: place-report $(PIN_START)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

# Floorplan and scan targets of the placed design
check-targets: place-report
	python3 scripts/check_targets.py --def $(RESULTS)/3_place.def --config flow/config.mk

# Whole sign-off of release 3.2: the layout at the fast grade, then sign-off of both grades one after the other,
# the own checks, the power over the workload's steady window and the gate cost at each grade, the views of both
# grades and the LEF pins against release 2.3's. Every step runs even where an earlier one failed.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(GRADE),1125)
$(error make signoff builds the layout at the fast grade and signs off both grades, so it takes no GRADE)
endif
endif

SIGNOFF_LOGS := $(BUILD)/logs

signoff: layout
	@failed=""; \
	step() { name=$$1; shift; echo "signoff: step $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	step signoff-1125 signoff-run GRADE=1125; \
	step signoff-1062 signoff-run GRADE=1062; \
	step own-checks own-checks GRADE=1125 CHECKS_PARASITICS=$(BUILD)/signoff/dlsync/parasitics; \
	step power-window-1125 power-window GRADE=1125; \
	step power-window-1062 power-window GRADE=1062; \
	step gate-cost-1125 gate-cost GRADE=1125; \
	step gate-cost-1062 gate-cost GRADE=1062; \
	step views views; \
	step lef-pins lef-pins; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed, so release 3.2 is not signed off (see above and signoff/pending)"; \
	  exit 1; fi; \
	echo "signoff: every step passed"

# Sign-off of one grade on the layout. The constraints take the period from the environment ahead of the
# configuration's variable, so each configuration runs under its own GRADE. SIGNOFF_RESULTS judges another build.
SIGNOFF_RUN_1125  := signoff/dlsync.toml
SIGNOFF_RUN_1062  := signoff/dlsync_1062.toml
SIGNOFF_NAME_1125 := dlsync
SIGNOFF_NAME_1062 := dlsync-1062
SIGNOFF_JOBS      ?= 8
SIGNOFF_RESULTS   ?=
SIGNOFF_DEFINES    = $(if $(SIGNOFF_RESULTS),-D results=$(SIGNOFF_RESULTS))

signoff-run: $(PIN_START)
	mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_RUN_$(GRADE)) -j $(SIGNOFF_JOBS) $(SIGNOFF_DEFINES) | tee $(SIGNOFF_LOGS)/signoff_$(GRADE).log
	@tail -n 1 $(SIGNOFF_LOGS)/signoff_$(GRADE).log | grep -q '^SIGNOFF PASS' || \
	  { echo "signoff-run: grade $(GRADE) is not signed off, since only SIGNOFF PASS is"; exit 1; }

# Every LEF PIN section of the abstract equal to release 2.3's, whose sections are kept in a generated file
LEF_PINS_REFERENCE := flow/lef_pins_release_2.3.txt

lef-pins: $(VIEWS_LEF)
	python3 scripts/lef_pins.py compare $(LEF_PINS_REFERENCE) $(VIEWS_LEF)

# The comparison on copies of the reference, equal and with planted faults
lef-pins-faults:
	python3 tests/lef_pins/run_faults.py --reference $(LEF_PINS_REFERENCE) --work $(BUILD)/lef_pins_faults

# Start of sign-off's frozen check: the outline, and release 1.1's SRAMs and pins, written from the tables that
# the flow places them by
$(PIN_START): flow/pins_release_1.1.csv flow/srams_release_1.1.csv flow/outline.mk scripts/pin_table.py
	python3 scripts/pin_table.py def --table flow/pins_release_1.1.csv --macros flow/srams_release_1.1.csv \
	  --outline flow/outline.mk --output $@

# Power over the workload's steady window at the grade, in a folder of its own, and both power figures of the
# grade split by kind, with each SRAM's share of clock edges
SIGNOFF_STEADY_1125 := signoff/dlsync_steady.toml
SIGNOFF_STEADY_1062 := signoff/dlsync_1062_steady.toml
POWER_CONFIG  ?= $(SIGNOFF_STEADY_$(GRADE))
POWER_WHOLE   ?= $(BUILD)/signoff/$(SIGNOFF_NAME_$(GRADE))
POWER_STEADY  ?= $(BUILD)/signoff/$(SIGNOFF_NAME_$(GRADE))-steady
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_REPORTS ?= $(BUILD)/power/$(GRADE)
POWER_JOBS    ?= 4

power-window:
	signoff run $(POWER_CONFIG) --only bench,placement,power,goals --out $(POWER_STEADY) -j $(POWER_JOBS) \
	  $(SIGNOFF_DEFINES)
	$(MAKE) --no-print-directory power-split

power-split:
	mkdir -p $(POWER_REPORTS)
	python3 scripts/power_split.py $(POWER_STEADY) | tee $(POWER_REPORTS)/steady_power_split.txt
	python3 scripts/power_split.py $(POWER_WHOLE) | tee $(POWER_REPORTS)/whole_power_split.txt

# Power of the energy banks' write-data gates against what they save at the banks' data pins, over the workload
# and over its steady window, from sign-off's power by instance
gate-cost:
	mkdir -p $(POWER_REPORTS)
	python3 scripts/gate_cost.py $(POWER_WHOLE) --netlist $(POWER_NETLIST) | tee $(POWER_REPORTS)/whole_gate_cost.txt
	python3 scripts/gate_cost.py $(POWER_STEADY) --netlist $(POWER_NETLIST) | tee $(POWER_REPORTS)/steady_gate_cost.txt

.PHONY: lef-pins-faults power-split

# Directed bench of the register core: UNLOCK set by an event, cleared by writing 1 to STATUS bit 11, kept by
# an event in the cycle of a clear, and read back with ID 0x444C_5307
UNLOCK_BENCH := tests/unlock/registers_core_tb.sv
UNLOCK_UNITS := rtl/dlsync_registers_core.sv rtl/dlsync_sync.sv
UNLOCK_SIM := $(BUILD)/unlock_sim
UNLOCK_FAULT := $(UNLOCK_SIM)/clear_wins
UNLOCK_EVENT_WINS := event wins over a clear in the same cycle

.PHONY: unlock-sim unlock-sim-fault

unlock-sim: $(UNLOCK_UNITS) $(UNLOCK_BENCH)
	$(call RUN_DIRECTED,registers_core_tb,$(UNLOCK_UNITS) $(UNLOCK_BENCH),$(UNLOCK_SIM)/rtl.log)

# The same bench on a copy of the RTL in which the clear wins over the event: it must fail at the event-wins
# check and its read-back, and at no other
unlock-sim-fault: $(UNLOCK_UNITS) $(UNLOCK_BENCH) tests/faults/unlock_clear_wins.patch
	rm -rf $(UNLOCK_FAULT) && mkdir -p $(UNLOCK_FAULT) && cp -r rtl $(UNLOCK_FAULT)/
	patch -s -p1 -d $(UNLOCK_FAULT) < tests/faults/unlock_clear_wins.patch
	@if ( $(call RUN_DIRECTED,registers_core_tb,$(addprefix $(UNLOCK_FAULT)/,$(UNLOCK_UNITS)) $(UNLOCK_BENCH),$(UNLOCK_FAULT)/sim.log) ); then \
	  echo "unlock-sim-fault: FAIL the bench passed with the clear winning"; exit 1; fi; \
	grep -q '^registers_core_tb: FAIL' $(UNLOCK_FAULT)/sim.log \
	  || { echo "unlock-sim-fault: FAIL the bench did not run to its verdict"; exit 1; }; \
	grep -q '^registers_core_tb: $(UNLOCK_EVENT_WINS), .*: WRONG' $(UNLOCK_FAULT)/sim.log \
	  || { echo "unlock-sim-fault: FAIL no miss at the event-wins check"; exit 1; }; \
	if grep ': WRONG' $(UNLOCK_FAULT)/sim.log | grep -v '$(UNLOCK_EVENT_WINS)\|reads the flag kept by the event'; then \
	  echo "unlock-sim-fault: FAIL misses outside the event-wins check"; exit 1; fi; \
	echo "unlock-sim-fault: pass: the bench failed at the event-wins check and its read-back only"

# Directed bench of the register block with its reset synchronizers, at both grades: reg_ack low from the fourth
# clk_reg edge after rst_core_n falls until it rises, a request held across a core or port reset carried out
# after it, no acknowledge for a request lowered across a reset, and ID read back. The synchronizers' kit cells
# take their models from tb/models.
REGPORT_BENCH := tests/regport/registers_tb.sv
REGPORT_UNITS := rtl/dlsync_registers.sv rtl/dlsync_registers_port.sv rtl/dlsync_registers_core.sv rtl/dlsync_sync.sv \
  rtl/dlsync_reset_sync.sv
REGPORT_CELLS := tb/models/INVx1_ASAP7_75t_R.v tb/models/AO22x1_ASAP7_75t_R.v
REGPORT_SIM := $(BUILD)/regport_sim
REGPORT_FAULT := $(REGPORT_SIM)/ack_survives_reset
REGPORT_BROKEN := during the core reset\|after the core reset\|drop sweep, core reset short: falls from\|drop sweep, core reset long: falls from
REGPORT_DROP := $(REGPORT_SIM)/ack_after_drop

.PHONY: regport-sim regport-sim-fault regport-sim-drop-fault

regport-sim: $(REGPORT_UNITS) $(REGPORT_CELLS) $(REGPORT_BENCH)
	$(call RUN_DIRECTED,registers_tb,$(REGPORT_UNITS) $(REGPORT_CELLS) $(REGPORT_BENCH) +period_ns=0.888889,$(REGPORT_SIM)/rtl_1125.log)
	$(call RUN_DIRECTED,registers_tb,$(REGPORT_UNITS) $(REGPORT_CELLS) $(REGPORT_BENCH) +period_ns=0.941177,$(REGPORT_SIM)/rtl_1062.log)

# The same bench on a copy of the RTL whose reg_ack is cleared by the port's own reset only, as in release 3.0,
# so that an acknowledge survives a core reset and a request held across it is not carried out again. At each
# grade it must fail at reg_ack low during the core reset and at the held write and its read-back after it, in
# form 1 and in the form 2 sweep, and at no other check but the core drop sweeps' range checks, which find no
# repeated acknowledge when the acknowledge survives the reset.
# $(1) grade, $(2) clk_core period in ns
define REGPORT_FAULT_RUN
if ( $(call RUN_DIRECTED,registers_tb,$(addprefix $(REGPORT_FAULT)/,$(REGPORT_UNITS)) $(REGPORT_CELLS) $(REGPORT_BENCH) +period_ns=$(2),$(REGPORT_FAULT)/sim_$(1).log) ); then \
  echo "regport-sim-fault: FAIL the bench passed at grade $(1) with reg_ack kept through a core reset"; exit 1; fi; \
grep -q '^registers_tb: FAIL' $(REGPORT_FAULT)/sim_$(1).log \
  || { echo "regport-sim-fault: FAIL the bench did not run to its verdict at grade $(1)"; exit 1; }; \
for miss in 'form 1: reg_ack low during the core reset' 'form 1: held write carried out after the core reset' \
    'form 1: DELAY read back after the core reset' 'form 2, .*: reg_ack low during the core reset' \
    'form 2, .*: held write carried out after the core reset'; do \
  grep -q "^registers_tb: $$miss.*: WRONG" $(REGPORT_FAULT)/sim_$(1).log \
    || { echo "regport-sim-fault: FAIL no miss at '$$miss' at grade $(1)"; exit 1; }; \
done; \
if grep ': WRONG' $(REGPORT_FAULT)/sim_$(1).log | grep -v '$(REGPORT_BROKEN)'; then \
  echo "regport-sim-fault: FAIL misses outside the core reset's checks at grade $(1)"; exit 1; fi; \
echo "regport-sim-fault: grade $(1): $$(grep -c ': WRONG' $(REGPORT_FAULT)/sim_$(1).log) misses, all at the core reset's checks"
endef

regport-sim-fault: $(REGPORT_UNITS) $(REGPORT_CELLS) $(REGPORT_BENCH) tests/faults/regport_ack_survives_reset.patch
	rm -rf $(REGPORT_FAULT) && mkdir -p $(REGPORT_FAULT) && cp -r rtl $(REGPORT_FAULT)/
	patch -s -p1 -d $(REGPORT_FAULT) < tests/faults/regport_ack_survives_reset.patch
	@$(call REGPORT_FAULT_RUN,1125,0.888889)
	@$(call REGPORT_FAULT_RUN,1062,0.941177)
	@echo "regport-sim-fault: pass: the bench failed at the core reset's reg_ack and held-write checks only"

# The same bench on a copy of the RTL whose port acknowledges a repeated access after the host has lowered its
# request, as in release 3.1. At each grade it must fail at the drop sweep's reg_ack and WINDOW checks for every
# reset form, at the filed port case's reg_ack and WINDOW checks, and at the filed core case's WINDOW read, whose
# acknowledge belongs to the repeated write. It must fail at no check outside the drop sweep and the filed cases.
# $(1) grade, $(2) clk_core period in ns
define REGPORT_DROP_RUN
if ( $(call RUN_DIRECTED,registers_tb,$(addprefix $(REGPORT_DROP)/,$(REGPORT_UNITS)) $(REGPORT_CELLS) $(REGPORT_BENCH) +period_ns=$(2),$(REGPORT_DROP)/sim_$(1).log) ); then \
  echo "regport-sim-drop-fault: FAIL the bench passed at grade $(1) with a dropped request acknowledged"; exit 1; fi; \
grep -q '^registers_tb: FAIL' $(REGPORT_DROP)/sim_$(1).log \
  || { echo "regport-sim-drop-fault: FAIL the bench did not run to its verdict at grade $(1)"; exit 1; }; \
for form in 'core reset short' 'core reset long' 'port reset short' 'port reset long'; do \
  for miss in 'reg_ack never rises while reg_req is low' 'WINDOW reads'; do \
    grep -q "^registers_tb: drop sweep, $$form, N=[0-9]*: $$miss.*: WRONG" $(REGPORT_DROP)/sim_$(1).log \
      || { echo "regport-sim-drop-fault: FAIL no miss at '$$form: $$miss' at grade $(1)"; exit 1; }; \
  done; \
done; \
for miss in 'filed port case: reg_ack never rises while reg_req is low' 'filed port case: WINDOW read acknowledged' \
    'filed core case: WINDOW read acknowledged'; do \
  grep -q "^registers_tb: $$miss.*: WRONG" $(REGPORT_DROP)/sim_$(1).log \
    || { echo "regport-sim-drop-fault: FAIL no miss at '$$miss' at grade $(1)"; exit 1; }; \
done; \
if grep ': WRONG' $(REGPORT_DROP)/sim_$(1).log | grep -v '^registers_tb: \(drop sweep\|filed port case\|filed core case\)[,:] '; then \
  echo "regport-sim-drop-fault: FAIL misses outside the drop sweep and the filed cases at grade $(1)"; exit 1; fi; \
echo "regport-sim-drop-fault: grade $(1): $$(grep -c ': WRONG' $(REGPORT_DROP)/sim_$(1).log) misses, all in the drop sweep and the filed cases"
endef

regport-sim-drop-fault: $(REGPORT_UNITS) $(REGPORT_CELLS) $(REGPORT_BENCH) tests/faults/regport_ack_after_drop.patch
	rm -rf $(REGPORT_DROP) && mkdir -p $(REGPORT_DROP) && cp -r rtl $(REGPORT_DROP)/
	patch -s -p1 -d $(REGPORT_DROP) < tests/faults/regport_ack_after_drop.patch
	@$(call REGPORT_DROP_RUN,1125,0.888889)
	@$(call REGPORT_DROP_RUN,1062,0.941177)
	@echo "regport-sim-drop-fault: pass: the bench failed at the drop sweep's and the filed cases' checks only, for core and port resets"

# Everything that CI runs
ci: test-model sram-data sram-data-faults signoff-ci signoff-ci-1062 unlock-sim unlock-sim-fault regport-sim \
  regport-sim-fault regport-sim-drop-fault flow-place \
  pin-faults signoff-early check-targets spare-report spare-faults lef-pins-faults
	@echo "ci: all steps passed"

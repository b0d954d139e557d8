# Own checks of the layout

CHECKS_RESULTS    ?= build/flow/results/asap7/dlsync/base
CHECKS_REPORTS    ?= $(subst /results/,/reports/,$(CHECKS_RESULTS))
CHECKS_PARASITICS ?= build/signoff/dlsync/parasitics
CHECKS_BUILD      ?= build/checks
CHECKS_THREADS    ?= 2
CHECKS_DEF        ?= $(CHECKS_RESULTS)/6_final.def
CHECKS_NETLIST    ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_CHAINS     ?= $(CHECKS_REPORTS)/scan_chains.txt
CHECKS_CONSTRAINTS ?= constraints
CHECKS_TARGETS     = sram-clocks hold-report clock-report vt-share scan-shift xprop spare-report-routed

include tools/checks.mk

.PHONY: $(CHECKS_TARGETS) own-checks own-checks-faults spare-report spare-faults xprop-faults

# Hold at TT in both modes is an item of sign-off's slack check (hold/func/TT, hold/shift/TT),
# so it has no script here

# Every SRAM clock pin driven through its own clock gate, and every clock gate's test enable on scan_en
sram-clocks:
	python3 scripts/check_sram_clocks.py --def $(CHECKS_DEF)

# Hold-buffer area by the ends it serves
hold-report:
	python3 scripts/hold_report.py --def $(CHECKS_DEF) --spef $(CHECKS_PARASITICS)/FF.spef \
	  --constraints $(CHECKS_CONSTRAINTS) \
	  --work $(CHECKS_BUILD)/hold_report --threads $(CHECKS_THREADS)

# Clock skew and insertion of every domain at every corner
clock-report:
	python3 scripts/clock_report.py --def $(CHECKS_DEF) --spef-dir $(CHECKS_PARASITICS) --sdc $(CHECKS_CONSTRAINTS)/func.sdc \
	  --work $(CHECKS_BUILD)/clock_report --threads $(CHECKS_THREADS)

# Share of SLVT cells
vt-share:
	python3 scripts/vt_share.py --def $(CHECKS_DEF)

# Shift a pattern through every scan chain of the final netlist
scan-shift:
	python3 scripts/cell_models.py --netlist $(CHECKS_NETLIST) --output $(CHECKS_BUILD)/sim/cells.v
	python3 tests/scan_shift/chain_lengths.py --report $(CHECKS_CHAINS) --output $(CHECKS_BUILD)/sim/chains.hex
	$(call RUN_SCAN_SHIFT,$(CHECKS_BUILD)/sim/cells.v,$(CHECKS_NETLIST),$(CHECKS_BUILD)/sim/chains.hex,$(CHECKS_BUILD)/sim/scan_shift.log)

# No unknown control output after reset, in four states, and scan outputs at 0 outside test mode
xprop:
	python3 scripts/cell_models.py --netlist $(CHECKS_NETLIST) --output $(CHECKS_BUILD)/sim/cells.v
	$(call RUN_XPROP,$(CHECKS_BUILD)/sim/cells.v,$(CHECKS_NETLIST),$(CHECKS_BUILD)/sim/xprop.log)

# The same bench on a copy of the final netlist whose read data flop of STATUS bit 11 has its D open, where the
# STATUS read must fail
xprop-faults:
	python3 tests/xprop/run_faults.py --netlist $(CHECKS_NETLIST) --work $(CHECKS_BUILD)/xprop_faults

# Spare cells against their plan table, in the placed layout and in the routed one. SPARE_IN_USE names a file
# of spares that a change has taken into use. SPARE_MAX_DISTANCE bounds the distance from a cell to a cluster:
# the plan's 29 clusters reach every cell of release 3.1's layout within 22.0 um, and 3.2 um is left, as in
# earlier plans, for cells that a new placement moves.
SPARE_PLAN         ?= flow/spares.csv
SPARE_PLACED_DEF   ?= $(CHECKS_RESULTS)/3_place.def
SPARE_IN_USE       ?=
SPARE_MAX_DISTANCE ?= 26
SPARE_OPTIONS       = --plan $(SPARE_PLAN) $(if $(SPARE_IN_USE),--in-use $(SPARE_IN_USE)) \
  $(if $(SPARE_MAX_DISTANCE),--max-distance $(SPARE_MAX_DISTANCE))

spare-report:
	python3 scripts/spare_report.py --def $(SPARE_PLACED_DEF) $(SPARE_OPTIONS)

spare-report-routed:
	python3 scripts/spare_report.py --def $(CHECKS_DEF) $(SPARE_OPTIONS)

# The spare report and the utilization target on faulty copies of the placed layout, where each must fail
spare-faults:
	python3 tests/spares/run_faults.py --def $(SPARE_PLACED_DEF) --plan $(SPARE_PLAN) \
	  --netlist $(CHECKS_RESULTS)/1_2_yosys.v --chains $(CHECKS_CHAINS) --work $(CHECKS_BUILD)/spare_faults

# Every own check, each run even where another failed
own-checks:
	@failed=""; \
	for target in $(CHECKS_TARGETS); do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS $(CHECKS_TARGETS)"

# Each own check on its bad inputs, where it must fail
own-checks-faults:
	python3 tests/checks/run_own_checks.py --results $(CHECKS_RESULTS) --work $(CHECKS_BUILD)/faults

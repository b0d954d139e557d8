# Simulator command lines
#
# Included by the top Makefile. The simulator runs the bench in four states;
# Verilator runs the same bench as sign-off does.

POPPY     = poppy
VERILATOR = verilator
SIM_THREADS ?= 2

SIM_SOURCES = $(RTL_FILES) $(wildcard tb/models/*.v) tb/dlsync_tb.sv
CORE_PERIOD_NS ?= 0.888889

# Bench run in the simulator: $(1) run name, $(2) log
define RUN_BENCH
@mkdir -p $(dir $(2))
@$(POPPY) sim --top dlsync_tb --threads 1 --seed 1 $(SIM_SOURCES) +test=$(1) +period_ns=$(CORE_PERIOD_NS) > $(2) 2>&1 || (tail -30 $(2); false)
@if grep -q '^BENCH FAIL' $(2) || ! grep -qx 'BENCH PASS' $(2); then tail -30 $(2); false; fi
@grep '^FIGURE' $(2) || true
endef

# Bench build in Verilator: $(1) build folder
define BUILD_BENCH_VERILATOR
@mkdir -p $(1)
@$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module dlsync_tb \
  -Mdir $(1) -o dlsync_tb $(SIM_SOURCES) > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; false)
endef

# Bench run in Verilator: $(1) bench binary, $(2) run name, $(3) log
define RUN_BENCH_VERILATOR
@$(1) +test=$(2) +period_ns=$(CORE_PERIOD_NS) > $(3) 2>&1 || (tail -30 $(3); false)
@if grep -q '^BENCH FAIL' $(3) || ! grep -qx 'BENCH PASS' $(3); then tail -30 $(3); false; fi
@grep '^FIGURE' $(3) || true
endef

# Bench run in the simulator with the SRAM data-pin monitor bound in, judged afterwards by
# scripts/sram_data_pins.py: $(1) run name, $(2) log, $(3) RTL files, $(4) more plusargs
define RUN_BENCH_MONITOR
@mkdir -p $(dir $(2))
@$(POPPY) sim --top dlsync_tb --threads 1 --seed 1 $(3) $(wildcard tb/models/*.v) tb/dlsync_tb.sv $(SRAM_DATA_MONITOR) \
  +test=$(1) +period_ns=$(CORE_PERIOD_NS) $(4) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# Directed bench of one unit in the simulator, as one shell command that fails unless the bench prints its PASS
# line: $(1) bench top, $(2) sources, $(3) log
define RUN_DIRECTED
mkdir -p $(dir $(3)); status=0; \
  $(POPPY) sim --top $(1) --threads 1 --seed 1 $(2) > $(3) 2>&1 || status=$$?; \
  grep '^$(1):' $(3) || true; \
  if [ $$status -ne 0 ] || ! grep -q '^$(1): PASS' $(3); then grep -m5 '^ERROR' $(3) || true; exit 1; fi
endef

# The workload on a final netlist in the simulator, with each pin's activity written as SAIF under the bench's
# dlsync_tb/dut: $(1) cell models, $(2) netlist, $(3) case folder, $(4) SAIF file, $(5) log
define RUN_WORKLOAD_ACTIVITY
@mkdir -p $(dir $(4))
@$(POPPY) sim --top dlsync_tb --threads $(SIM_THREADS) --seed 1 $(1) $(wildcard tb/models/fakeram*.v) $(2) tb/dlsync_tb.sv \
  +test=workload +cases=$(3) +period_ns=$(CORE_PERIOD_NS) --activity $(4) --activity-scope dlsync_tb.dut \
  > $(5) 2>&1 || (tail -30 $(5); false)
@if grep -q '^BENCH FAIL' $(5) || ! grep -qx 'BENCH PASS' $(5); then tail -30 $(5); false; fi
@test -s $(4) || { echo "workload activity: no SAIF at $(4)"; false; }
@grep '^FIGURE' $(5) || true
endef

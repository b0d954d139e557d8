# Simulator command lines of the own checks

POPPY ?= poppy
CHECKS_SRAM_MODELS = $(wildcard tb/models/fakeram*.v)

# Scan shift through every chain: $(1) cell models, $(2) netlist, $(3) chain lengths, $(4) log
define RUN_SCAN_SHIFT
mkdir -p $(dir $(4))
status=0; $(POPPY) sim --top scan_shift_tb --threads 1 --seed 1 $(1) $(CHECKS_SRAM_MODELS) $(2) \
  tests/scan_shift/scan_shift_tb.sv +chains=$(3) > $(4) 2>&1 || status=$$?; \
  grep '^scan_shift:' $(4) || true; \
  if [ $$status -ne 0 ] || ! grep -q '^scan_shift: PASS' $(4); then grep -m5 -i 'error' $(4) || true; exit 1; fi
endef

# Control outputs after reset, in four states: $(1) cell models, $(2) netlist, $(3) log, $(4) plusargs
define RUN_XPROP
mkdir -p $(dir $(3))
status=0; $(POPPY) sim --top xprop_tb --threads 1 --seed 1 $(1) $(CHECKS_SRAM_MODELS) $(2) \
  tests/xprop/xprop_tb.sv $(4) > $(3) 2>&1 || status=$$?; \
  grep '^xprop:' $(3) || true; \
  if [ $$status -ne 0 ] || ! grep -q '^xprop: PASS$$' $(3); then grep -m5 -i 'error' $(3) || true; exit 1; fi
endef

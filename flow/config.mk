# Layout settings of dlsync

export DESIGN_NAME     = dlsync
export DESIGN_NICKNAME = dlsync
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export DLSYNC_FLOW_DIR := $(FLOW_DIR)
export DLSYNC_ROOT     := $(abspath $(FLOW_DIR)/..)

# Constraints
export SDC_FILE   = $(or $(DLSYNC_SDC_FILE),$(DLSYNC_ROOT)/constraints/func.sdc)
export DLSYNC_SDC := $(SDC_FILE)

# Libraries: LVT first, so that it gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

PLATFORM_ROOT = $(FLOW_HOME)/platforms/asap7
SRAM_MASTERS  = fakeram_256x128 fakeram7_64x256 fakeram7_64x21

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_ROOT)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_ROOT)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets these with '=', so override them here. DFFHQx4 has no
# scan twin, and clock gates come only from the netlist. Scan flops come only
# from the scan swap, which keeps each flop's drive, but the repairs may size
# them after it: a scan flop of drive 1 that fed a multiplier operand took a
# fifth of the period before repair (run route-13). Scan flops on SLVT stay
# barred, since the repairs put the busiest flops there (runs route-16, -17).
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* SDFH*_SL ICG*

# Floorplan: outline from the first synthesis
ifneq ($(wildcard $(FLOW_DIR)/outline.mk),)
include $(FLOW_DIR)/outline.mk
else
include $(WORK_HOME)/outline.mk
endif
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/hooks/floorplan_post.tcl

# Spare clusters, placed and fixed after the power grid, before the design's cells
export POST_PDN_TCL        = $(FLOW_DIR)/hooks/pdn_post.tcl
export DLSYNC_SPARE_TABLE  = $(FLOW_DIR)/spares.csv

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Pins stand where release 1.1 has them; the pin placer only finds them fixed
export DLSYNC_PIN_TABLE = $(FLOW_DIR)/pins_release_1.1.csv

# Placement
export PLACE_DENSITY                  = 0.60
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/hooks/place_skip_io_post.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_IO_PLACEMENT_TCL          = $(FLOW_DIR)/hooks/io_placement_post.tcl
export POST_RESIZE_TCL                = $(FLOW_DIR)/hooks/resize_post.tcl
export IO_PLACER_H                    = M4
export IO_PLACER_V                    = M5

# Clock tree: the router's own tree options come from the tool settings
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/hooks/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/cts_post.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export DLSYNC_CTS_OPTIONS    ?=
# Buffers from the clk_reg port to its deepest clock pin: release 2.1's tree (run trace-1)
export DLSYNC_CLK_REG_DEPTH_MAX = 5

# Repair after the tree and at global route, setup and hold at both corners. The hold margin covers the
# estimate's error against extraction (3 ps at 95% of the scan inputs, run hold-1) and the 5 ps that flat
# timing at the chip takes from a block's hold.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# Routing, routed ECO, fill and final report
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/hooks/grt_pre.tcl
# The ECO times extracted wires, so its hold margin is only what the chip takes
export DLSYNC_ECO_HOLD_MARGIN = 5
export DLSYNC_REPAIR_OPTIONS ?=
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/hooks/final_report_pre.tcl

# Scan swap and stitch come from their own scripts
export DLSYNC_SCAN ?= 1

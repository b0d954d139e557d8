# Hand-off views

VIEWS_DIR     ?= $(FLOW_ROOT)/build/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_FROM    ?= $(RESULTS)
VIEWS_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/dlsync/parasitics
VIEWS_SCRIPTS  = $(FLOW_ROOT)/flow/views
VIEWS_CORNERS  = SS TT FF

VIEWS_DB  = $(VIEWS_FROM)/6_final.odb
VIEWS_DEF = $(VIEWS_FROM)/6_final.def

VIEWS_LEF      = $(VIEWS_DIR)/dlsync.lef
VIEWS_LIBERTY  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dlsync_$(corner).lib)
VIEWS_SPEF     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dlsync_$(corner).spef)
VIEWS_FILES    = $(VIEWS_DIR)/dlsync.gds $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_DIR)/dlsync.v $(VIEWS_SPEF) \
                 $(VIEWS_DIR)/dlsync.sdc
VIEWS_FIGURES  = $(VIEWS_DIR)/figures.txt

# Kit libraries of one corner: every threshold voltage that the layout uses, and the SRAMs' only view
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_VTS     = LVT RVT SLVT
views_libs = $(foreach vt,$(VIEWS_VTS), \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram7_64x21,$(VIEWS_LIB_DIR)/$(sram).lib)

# Extraction rules. The kit's file holds one model, so every corner takes model 0.
VIEWS_RC_RULES    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RC_MODEL_SS = 0
VIEWS_RC_MODEL_TT = 0
VIEWS_RC_MODEL_FF = 0

VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Constraints for the timing models: the functional SDC without its set_driving_cell commands
VIEWS_SDC_SOURCE = $(FLOW_ROOT)/constraints/func.sdc
VIEWS_SDC        = $(VIEWS_WORK)/func_no_driving_cell.sdc

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-check

views: views-check

views-gds: $(VIEWS_DIR)/dlsync.gds
views-lef: $(VIEWS_LEF)
views-lib: $(VIEWS_LIBERTY)
views-netlist: $(VIEWS_DIR)/dlsync.v
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_DIR)/dlsync.sdc
views-check: $(VIEWS_FIGURES)

# Stop early where the layout has not been built
$(VIEWS_FROM)/6_final.%:
	@echo "views: no $@, so build the layout first (make layout)"; exit 1

# Layout, as streamed by the flow
$(VIEWS_DIR)/dlsync.gds: $(VIEWS_FROM)/6_final.gds $(VIEWS_DEF)
	@if [ $< -ot $(VIEWS_DEF) ]; then echo "views: $< is older than $(VIEWS_DEF), so stream it again (make gds)"; exit 1; fi
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Final netlist
$(VIEWS_DIR)/dlsync.v: $(VIEWS_FROM)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Functional constraints as delivered
$(VIEWS_DIR)/dlsync.sdc: $(VIEWS_SDC_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract of the routed block
$(VIEWS_LEF): $(VIEWS_DB) $(VIEWS_SCRIPTS)/abstract.tcl
	$(call RUN_VIEW_SCRIPT,$(VIEWS_SCRIPTS)/abstract.tcl,$(VIEWS_WORK)/abstract.log,VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@.tmp)
	mv $@.tmp $@

# Drop every set_driving_cell command, continuation lines included, and check that none is left
$(VIEWS_SDC): $(VIEWS_SDC_SOURCE)
	mkdir -p $(VIEWS_WORK)
	awk '/^[[:space:]]*set_driving_cell/ { dropped++; skip = 1 } \
	     skip { skip = /\\$$/; next } { print } \
	     END { print "views: " dropped + 0 " set_driving_cell commands left out of the constraints for the timing models" > "/dev/stderr" }' \
	  $< > $@.tmp
	@if grep -q set_driving_cell $@.tmp; then echo "views: set_driving_cell is still in $@.tmp"; exit 1; fi
	mv $@.tmp $@

# Parasitics and timing model of each corner. Sign-off's extraction is taken where it is newer than the
# routed DEF, since sign-off reads that DEF. Otherwise the corner is extracted here.
views_signoff_spef = $(shell test -f $(VIEWS_SIGNOFF)/$(1).spef && test $(VIEWS_SIGNOFF)/$(1).spef -nt $(VIEWS_DEF) \
  && echo $(VIEWS_SIGNOFF)/$(1).spef)

define VIEWS_CORNER_RULES
$(VIEWS_DIR)/dlsync_$(1).spef: $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_SCRIPTS)/parasitics.tcl $(wildcard $(VIEWS_SIGNOFF)/$(1).spef)
	mkdir -p $(VIEWS_WORK)
	if [ -n "$$(call views_signoff_spef,$(1))" ]; then \
	  cp $$(call views_signoff_spef,$(1)) $$@.tmp; \
	  echo "from sign-off, $$(call views_signoff_spef,$(1))" > $(VIEWS_WORK)/dlsync_$(1).spef.source; \
	else \
	  echo "extracted here with model $(VIEWS_RC_MODEL_$(1)) of $(VIEWS_RC_RULES)" > $(VIEWS_WORK)/dlsync_$(1).spef.source; \
	  $$(call RUN_VIEW_SCRIPT,$(VIEWS_SCRIPTS)/parasitics.tcl,$(VIEWS_WORK)/parasitics_$(1).log,VIEWS_DB=$(VIEWS_DB) \
	    VIEWS_CORNER=$(1) VIEWS_RC_MODEL=$(VIEWS_RC_MODEL_$(1)) VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_SPEF=$$@.tmp); \
	fi
	@echo "views: $(1) parasitics $$$$(cat $(VIEWS_WORK)/dlsync_$(1).spef.source)"
	mv $$@.tmp $$@

$(VIEWS_DIR)/dlsync_$(1).lib: $(VIEWS_DB) $(VIEWS_DIR)/dlsync_$(1).spef $(VIEWS_SDC) $(VIEWS_SCRIPTS)/timing_model.tcl
	$$(call RUN_VIEW_SCRIPT,$(VIEWS_SCRIPTS)/timing_model.tcl,$(VIEWS_WORK)/timing_model_$(1).log,VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_CORNER=$(1) VIEWS_LIBS='$$(strip $$(call views_libs,$(1)))' VIEWS_SDC=$(VIEWS_SDC) \
	  VIEWS_SPEF=$(VIEWS_DIR)/dlsync_$(1).spef VIEWS_LIB=$$@.tmp)
	mv $$@.tmp $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_CORNER_RULES,$(corner))))

# Read every view back: the abstract in OpenROAD against the routed DEF, the timing models in OpenSTA
$(VIEWS_FIGURES): $(VIEWS_FILES) $(VIEWS_SCRIPTS)/check_abstract.tcl $(VIEWS_SCRIPTS)/check_liberty.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_LEF) VIEWS_DEF=$(VIEWS_DEF) VIEWS_FIGURES=$(VIEWS_WORK)/abstract.txt \
	  openroad -no_splash -exit -threads 1 $(VIEWS_SCRIPTS)/check_abstract.tcl > $(VIEWS_WORK)/check_abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/check_abstract.log; false)
	VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_LIBS='$(VIEWS_LIBERTY)' VIEWS_LEF=$(VIEWS_LEF) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_FIGURES=$(VIEWS_WORK)/liberty.txt \
	  sta -no_init -exit $(VIEWS_SCRIPTS)/check_liberty.tcl > $(VIEWS_WORK)/check_liberty.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/check_liberty.log; false)
	{ echo "Hand-off views of $(VIEWS_FROM)"; \
	  for corner in $(VIEWS_CORNERS); do echo "spef $$corner: $$(cat $(VIEWS_WORK)/dlsync_$$corner.spef.source)"; done; \
	  cat $(VIEWS_WORK)/abstract.txt $(VIEWS_WORK)/liberty.txt; } > $@.tmp
	mv $@.tmp $@
	cat $@

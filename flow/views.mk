# Hand-off views

VIEWS_DIR     ?= $(FLOW_ROOT)/build/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_FROM    ?= $(RESULTS)
VIEWS_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/dlsync/parasitics
VIEWS_CONSTRAINTS ?= $(FLOW_ROOT)/constraints
VIEWS_SCRIPTS  = $(FLOW_ROOT)/flow/views
VIEWS_MODES    = func shift
VIEWS_CORNERS  = SS TT FF

VIEWS_DB  = $(VIEWS_FROM)/6_final.odb
VIEWS_DEF = $(VIEWS_FROM)/6_final.def

# Views of every grade: layout, abstract, netlist and parasitics
VIEWS_LEF      = $(VIEWS_DIR)/dlsync.lef
VIEWS_NETLIST  = $(VIEWS_DIR)/dlsync.v
VIEWS_SPEF     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dlsync_$(corner).spef)
VIEWS_ABSTRACT = $(VIEWS_WORK)/abstract.txt

# Views of one grade, in a folder of its own: timing models, plain constraints and hold report. The top
# Makefile's GRADE picks the folder and gives the constraints clk_core's period (CLK_CORE_PS).
VIEWS_GRADES     = 1125 1062
VIEWS_GRADE_DIR  = $(VIEWS_DIR)/$(GRADE)
VIEWS_GRADE_WORK = $(VIEWS_GRADE_DIR)/work
VIEWS_LIBERTY  = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                   $(VIEWS_GRADE_DIR)/dlsync_$(mode)_$(corner).lib))
VIEWS_SDC      = $(foreach mode,$(VIEWS_MODES),$(VIEWS_GRADE_DIR)/dlsync_$(mode).sdc)
VIEWS_HOLD     = $(VIEWS_GRADE_DIR)/dlsync_hold.rst
VIEWS_FILES    = $(VIEWS_DIR)/dlsync.gds $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) \
                 $(VIEWS_HOLD)
VIEWS_FIGURES  = $(VIEWS_GRADE_DIR)/figures.txt

# Kit views: the LEFs, and each corner's Liberty with run-time copies of the clock gates, whose rising arc the
# timer would drop while scan_en holds SE at 1
VIEWS_KIT_SCRIPT = $(FLOW_ROOT)/scripts/layout_views.py
views_kit_libs   = $(VIEWS_WORK)/liberty_$(1).txt
VIEWS_KIT_LEFS   = $(VIEWS_WORK)/lef.txt

# Extraction rules. The kit's file holds one model, so every corner takes model 0.
VIEWS_RC_RULES    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RC_MODEL_SS = 0
VIEWS_RC_MODEL_TT = 0
VIEWS_RC_MODEL_FF = 0

VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Timing sessions of the hold report, side by side
VIEWS_HOLD_JOBS    ?= 2
VIEWS_HOLD_THREADS ?= 2

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-hold views-check views-sdc-faults

# Every grade in turn, each in a make of its own; the views of one grade are views-check
views:
	@failed=""; \
	for grade in $(VIEWS_GRADES); do \
	  echo "views: grade $$grade"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: FAIL at grade$$failed"; exit 1; fi; \
	echo "views: both grades written, see $(addsuffix /figures.txt,$(addprefix $(VIEWS_DIR)/,$(VIEWS_GRADES)))"

views-gds: $(VIEWS_DIR)/dlsync.gds
views-lef: $(VIEWS_LEF)
views-lib: $(VIEWS_LIBERTY)
views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
views-hold: $(VIEWS_HOLD)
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
$(VIEWS_NETLIST): $(VIEWS_FROM)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# List the kit's views
$(VIEWS_KIT_LEFS): $(VIEWS_KIT_SCRIPT)
	mkdir -p $(VIEWS_WORK)
	python3 $< > $@.tmp
	mv $@.tmp $@

$(VIEWS_WORK)/liberty_%.txt: $(VIEWS_KIT_SCRIPT)
	mkdir -p $(VIEWS_WORK)
	python3 $< --corner $* --work $(VIEWS_WORK) > $@.tmp
	mv $@.tmp $@

# Abstract of the routed block
$(VIEWS_LEF): $(VIEWS_DB) $(VIEWS_SCRIPTS)/abstract.tcl
	$(call RUN_VIEW_SCRIPT,$(VIEWS_SCRIPTS)/abstract.tcl,$(VIEWS_WORK)/abstract.log,VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@.tmp)
	mv $@.tmp $@

# Parasitics of each corner. Sign-off's extraction is taken where it is newer than the routed DEF, since
# sign-off reads that DEF. Otherwise the corner is extracted here.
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
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_CORNER_RULES,$(corner))))

# Constraints of each mode at the grade, read with the built tree at every corner at once, so that each port
# budget's reference pin suits all three. The grade's period is written in, so the file needs no variable. The
# model's copy leaves out the set_driving_cell commands, which would put the driving cell's delay into every arc,
# and the script checks that none is left. The commands are kept aside, so that the model session can also time
# the block driven, as sign-off does.
define VIEWS_MODE_RULES
$(VIEWS_GRADE_DIR)/dlsync_$(1).sdc: $(VIEWS_CONSTRAINTS)/$(1).sdc $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEWS_KIT_LEFS) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_kit_libs,$(corner))) $(VIEWS_SCRIPTS)/resolve_sdc.tcl
	mkdir -p $(VIEWS_GRADE_WORK)
	VIEWS_MODE=$(1) VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_SDC_SOURCE=$$< VIEWS_LEFS="$$$$(cat $(VIEWS_KIT_LEFS))" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$$$$(cat $(call views_kit_libs,$(corner)))" \
	  VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/dlsync_$(corner).spef) VIEWS_DEF=$(VIEWS_DEF) VIEWS_GRADE=$(GRADE) \
	  VIEWS_FIGURES=$(VIEWS_GRADE_WORK)/resolve_$(1).txt VIEWS_SDC=$$@.tmp \
	  openroad -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_SCRIPTS)/resolve_sdc.tcl \
	  > $(VIEWS_GRADE_WORK)/resolve_$(1).log 2>&1 || { tail -20 $(VIEWS_GRADE_WORK)/resolve_$(1).log; false; }
	grep '^views:' $(VIEWS_GRADE_WORK)/resolve_$(1).log
	mv $$@.tmp $$@

$(VIEWS_GRADE_WORK)/dlsync_$(1)_no_driving_cell.sdc: $(VIEWS_GRADE_DIR)/dlsync_$(1).sdc
	mkdir -p $(VIEWS_GRADE_WORK)
	awk -v drive=$(VIEWS_GRADE_WORK)/dlsync_$(1)_driving_cell.sdc.tmp \
	    '/^[[:space:]]*set_driving_cell/ { dropped++; skip = 1 } \
	     skip { print > drive; skip = /\\$$$$/; next } { print } \
	     END { print "views: " dropped + 0 " set_driving_cell commands left out of the $(1) constraints for the timing models" > "/dev/stderr" }' \
	  $$< > $$@.tmp
	@if grep -q set_driving_cell $$@.tmp; then echo "views: set_driving_cell is still in $$@.tmp"; exit 1; fi
	@if ! grep -q set_driving_cell $(VIEWS_GRADE_WORK)/dlsync_$(1)_driving_cell.sdc.tmp; then \
	  echo "views: the $(1) constraints drive no input"; exit 1; fi
	mv $(VIEWS_GRADE_WORK)/dlsync_$(1)_driving_cell.sdc.tmp $(VIEWS_GRADE_WORK)/dlsync_$(1)_driving_cell.sdc
	mv $$@.tmp $$@

# Read the delivered constraints back in plain OpenSTA against the delivered netlist
$(VIEWS_GRADE_WORK)/sdc_$(1).txt: $(VIEWS_GRADE_DIR)/dlsync_$(1).sdc $(VIEWS_NETLIST) $(call views_kit_libs,TT) \
  $(VIEWS_SCRIPTS)/check_sdc.tcl
	$$(call VIEWS_CHECK_SDC,$$<,$(1),$$@,$(VIEWS_GRADE_WORK)/check_sdc_$(1).log)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call VIEWS_MODE_RULES,$(mode))))

# Plain OpenSTA on one corner's kit Liberty: $(1) constraints, $(2) mode, $(3) figures, $(4) log. The session
# runs without DLSYNC_CLK_CORE_PS, as the top's will, and is told the grade's period only to compare.
define VIEWS_CHECK_SDC
mkdir -p $(dir $(3)) $(dir $(4))
env -u DLSYNC_CLK_CORE_PS VIEWS_SDC=$(1) VIEWS_MODE=$(2) VIEWS_FIGURES=$(3).tmp VIEWS_NETLIST=$(VIEWS_NETLIST) \
  VIEWS_LIBS="$$(cat $(call views_kit_libs,TT))" VIEWS_GRADE=$(GRADE) VIEWS_CLK_CORE_PS=$(CLK_CORE_PS) \
  sta -no_init -exit $(VIEWS_SCRIPTS)/check_sdc.tcl > $(4) 2>&1 \
  || { grep -E '^(views|Warning|Error)' $(4) | tail -20; false; }
grep '^views:' $(4)
mv $(3).tmp $(3)
endef

# Timing model of each mode and corner at the grade, each in a session that holds that corner's libraries alone
define VIEWS_MODEL_RULES
$(VIEWS_GRADE_DIR)/dlsync_$(1)_$(2).lib: $(VIEWS_DB) $(VIEWS_DIR)/dlsync_$(2).spef \
  $(VIEWS_GRADE_WORK)/dlsync_$(1)_no_driving_cell.sdc $(call views_kit_libs,$(2)) $(VIEWS_SCRIPTS)/timing_model.tcl
	$$(call RUN_VIEW_SCRIPT,$(VIEWS_SCRIPTS)/timing_model.tcl,$(VIEWS_GRADE_WORK)/timing_model_$(1)_$(2).log, \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$$$$(cat $(call views_kit_libs,$(2)))" \
	  VIEWS_SDC=$(VIEWS_GRADE_WORK)/dlsync_$(1)_no_driving_cell.sdc \
	  VIEWS_DRIVE_SDC=$(VIEWS_GRADE_WORK)/dlsync_$(1)_driving_cell.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/dlsync_$(2).spef \
	  VIEWS_LIBRARY=dlsync_$(1)_$(2) VIEWS_LIB=$$@.tmp)
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_MODEL_RULES,$(mode),$(corner)))))

# Hold buffers and hold WNS of the routed block, with the block's own constraints of each mode at the grade, one
# corner a session
$(VIEWS_HOLD): $(VIEWS_DEF) $(VIEWS_SPEF) $(foreach mode,$(VIEWS_MODES),$(VIEWS_CONSTRAINTS)/$(mode).sdc) \
  $(addprefix $(FLOW_ROOT)/scripts/,hold_report.py hold_report.tcl load_layout.tcl layout_views.py)
	mkdir -p $(VIEWS_GRADE_WORK)
	python3 $(FLOW_ROOT)/scripts/hold_report.py --def $(VIEWS_DEF) --spef $(VIEWS_DIR)/dlsync_FF.spef \
	  --constraints $(VIEWS_CONSTRAINTS) \
	  $(foreach corner,$(VIEWS_CORNERS),--hold-spef $(corner)=$(VIEWS_DIR)/dlsync_$(corner).spef) \
	  --work $(VIEWS_GRADE_WORK)/hold_report --output $@.tmp --jobs $(VIEWS_HOLD_JOBS) --threads $(VIEWS_HOLD_THREADS) \
	  | tee $(VIEWS_GRADE_WORK)/hold_report.log
	mv $@.tmp $@

# Read the abstract back in OpenROAD against the routed DEF
$(VIEWS_ABSTRACT): $(VIEWS_LEF) $(VIEWS_DEF) $(VIEWS_SCRIPTS)/check_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_LEF) VIEWS_DEF=$(VIEWS_DEF) VIEWS_FIGURES=$@.tmp \
	  openroad -no_splash -exit -threads 1 $(VIEWS_SCRIPTS)/check_abstract.tcl > $(VIEWS_WORK)/check_abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/check_abstract.log; false)
	mv $@.tmp $@

# Read the grade's views back: each mode's timing models and constraints in OpenSTA
$(VIEWS_FIGURES): $(VIEWS_FILES) $(VIEWS_ABSTRACT) $(foreach mode,$(VIEWS_MODES),$(VIEWS_GRADE_WORK)/sdc_$(mode).txt) \
  $(VIEWS_SCRIPTS)/check_liberty.tcl
	mkdir -p $(VIEWS_GRADE_WORK)
	for mode in $(VIEWS_MODES); do \
	  VIEWS_MODE=$$mode VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_LEF=$(VIEWS_LEF) VIEWS_WORK=$(VIEWS_GRADE_WORK) \
	    VIEWS_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_GRADE_DIR)/dlsync_$${mode}_$(corner).lib)" \
	    VIEWS_FIGURES=$(VIEWS_GRADE_WORK)/liberty_$$mode.txt \
	    sta -no_init -exit $(VIEWS_SCRIPTS)/check_liberty.tcl > $(VIEWS_GRADE_WORK)/check_liberty_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_GRADE_WORK)/check_liberty_$$mode.log; exit 1; }; \
	done
	{ echo "Hand-off views of $(VIEWS_FROM) at grade $(GRADE), clk_core period $(CLK_CORE_PS) ps"; \
	  echo "Estimates: the SRAMs have abstract, typical-only views, so the clk_core insertion and minimum period"; \
	  echo "(lines marked estimate), the hold WNS and the hold buffers at SRAM input pins below are estimates."; \
	  for corner in $(VIEWS_CORNERS); do echo "spef $$corner: $$(cat $(VIEWS_WORK)/dlsync_$$corner.spef.source)"; done; \
	  cat $(VIEWS_ABSTRACT); \
	  for mode in $(VIEWS_MODES); do \
	    cat $(VIEWS_GRADE_WORK)/resolve_$$mode.txt $(VIEWS_GRADE_WORK)/sdc_$$mode.txt; \
	    sed '/ clk_core insertion /s/$$/ (estimate)/' $(VIEWS_GRADE_WORK)/liberty_$$mode.txt; \
	  done; \
	  cat $(VIEWS_HOLD); } > $@.tmp
	mv $@.tmp $@
	cat $@

# Plant faults in copies of the grade's delivered constraints and see the read-back fail on each
VIEWS_FAULTS = $(VIEWS_GRADE_WORK)/faults
views-sdc-faults: $(VIEWS_SDC) $(VIEWS_NETLIST) $(call views_kit_libs,TT) $(VIEWS_SCRIPTS)/check_sdc.tcl
	mkdir -p $(VIEWS_FAULTS)
	@failed=0; \
	check() { \
	  name=$$1; says=$$2; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_FROM=$(VIEWS_FROM) \
	       GRADE=$(GRADE) $(VIEWS_FAULTS)/$$name.txt > $(VIEWS_FAULTS)/$$name.out 2>&1; then \
	    echo "views-sdc-faults: FAIL $$name read back without complaint"; failed=1; \
	  elif grep -Eq "$$says" $(VIEWS_FAULTS)/$$name.log; then \
	    echo "views-sdc-faults: pass $$name: read-back failed, says '$$(grep -Em1 "$$says" $(VIEWS_FAULTS)/$$name.log)'"; \
	  else \
	    echo "views-sdc-faults: FAIL $$name failed without '$$says'; see $(VIEWS_FAULTS)/$$name.log"; failed=1; \
	  fi; \
	}; \
	func_sdc=$(VIEWS_GRADE_DIR)/dlsync_func.sdc; shift_sdc=$(VIEWS_GRADE_DIR)/dlsync_shift.sdc; \
	sed '0,/get_ports rst_core_n/s//get_ports rst_cor_n/' $$func_sdc > $(VIEWS_FAULTS)/misspelt_port.sdc; \
	check misspelt_port "^Warning .*port 'rst_cor_n' not found"; \
	{ sed -n '1p' $$func_sdc; grep -m1 '^source' $(VIEWS_CONSTRAINTS)/func.sdc; sed '1d' $$func_sdc; } \
	  > $(VIEWS_FAULTS)/signoff_source.sdc; \
	check signoff_source "defines procedures of its own: .*at_mean_arrival"; \
	sed '0,/^set_load/s//set core_arrival [at_mean_arrival clk_core]\n&/' $$func_sdc > $(VIEWS_FAULTS)/signoff_call.sdc; \
	check signoff_call '^(Error|views: the read stopped).*invalid command name "at_mean_arrival"'; \
	sed '0,/input_stage?write_gray_sync/s//input_stage?write_grey_sync/' $$func_sdc > $(VIEWS_FAULTS)/misspelt_cell.sdc; \
	check misspelt_cell "^Warning .*instance 'input_stage.write_grey_sync.*not found"; \
	sed '0,/^set_load .*/s//if {1} {\n  &\n}/' $$func_sdc > $(VIEWS_FAULTS)/tcl_if.sdc; \
	check tcl_if "holds the Tcl commands if"; \
	sed '0,/^set_load 10 /s//set load 10\nset_load $$load /' $$func_sdc > $(VIEWS_FAULTS)/tcl_variable.sdc; \
	check tcl_variable "sets variables of its own: load"; \
	sed '0,/^set_case_analysis 0 \[get_ports scan_en\]/s/ 0 / 1 /' $$func_sdc > $(VIEWS_FAULTS)/scan_en_shifting.sdc; \
	check scan_en_shifting "scan_en is held at '1', not at 0"; \
	sed '0,/^set_case_analysis 1 \[get_ports scan_mode\]/s//set_case_analysis 1 [get_ports scan_en]\n&/' $$shift_sdc \
	  > $(VIEWS_FAULTS)/shift_scan_en_held.sdc; \
	check shift_scan_en_held "scan_en is held at 1, not timed"; \
	grep -v 'clk_dfe -reference_pin.*get_ports scan_en' $$shift_sdc > $(VIEWS_FAULTS)/shift_scan_en_untimed.sdc; \
	check shift_scan_en_untimed "scan_en has no setup and hold path to clk_dfe"; \
	sed -E '0,/(create_clock -name clk_core -period )[0-9.]+/s//\11000/' $$func_sdc > $(VIEWS_FAULTS)/grade_period.sdc; \
	check grade_period "clk_core's period is 1000(\.0+)? ps, not $(CLK_CORE_PS) ps"; \
	sed -E '0,/(create_clock -name clk_half -period )[0-9.]+/s//\1[expr {2.0 * $(CLK_CORE_PS)}]/' $$func_sdc \
	  > $(VIEWS_FAULTS)/tcl_expr.sdc; \
	check tcl_expr "holds the Tcl commands expr"; \
	exit $$failed

$(VIEWS_FAULTS)/shift_%.txt: $(VIEWS_FAULTS)/shift_%.sdc $(VIEWS_NETLIST) $(call views_kit_libs,TT) \
  $(VIEWS_SCRIPTS)/check_sdc.tcl
	$(call VIEWS_CHECK_SDC,$<,shift,$@,$(VIEWS_FAULTS)/shift_$*.log)

$(VIEWS_FAULTS)/%.txt: $(VIEWS_FAULTS)/%.sdc $(VIEWS_NETLIST) $(call views_kit_libs,TT) $(VIEWS_SCRIPTS)/check_sdc.tcl
	$(call VIEWS_CHECK_SDC,$<,func,$@,$(VIEWS_FAULTS)/$*.log)

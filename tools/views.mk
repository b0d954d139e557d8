# Hand-off view command lines

VIEWS_THREADS ?= 4

# A script of OpenROAD commands on the routed database, as one shell list that fails with the script:
# $(1) script, $(2) log, $(3) settings for the script
RUN_VIEW_SCRIPT = mkdir -p $(dir $(2)) && { $(3) $(LAYPNR) -exit -no_splash -threads $(VIEWS_THREADS) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); false; }; } && grep '^views:' $(2)

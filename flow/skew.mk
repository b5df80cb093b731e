# ----------------------------------------------------------------------------
# skew.mk
# Port skew ECO on the routed release 1.0 layout
# ----------------------------------------------------------------------------

# The ECO starts from the final layout of the release 1.0 flow, which make
# builds unchanged, and times it with the mode files of the skew budget.
SKEW            = build/$(TOP)-skew
SKEW_SDC_DIR    = constraints/skew
SKEW_SDC_FILES  = $(wildcard $(SKEW_SDC_DIR)/*.sdc)
SKEW_LAYOUT     = $(SKEW)/final
SKEW_VIEWS      = $(SKEW)/views
SKEW_ARGS       = LAYOUT=$(SKEW_LAYOUT) VIEWS=$(SKEW_VIEWS) SDC_DIR=$(SKEW_SDC_DIR)

.PHONY: skew skew-views update-views check-floorplan-skew

skew: $(SKEW_LAYOUT)/final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

SKEW_ECO_INPUTS   = $(BACKEND)/final/final.def flow/skew_eco.tcl $(BACKEND_COMMON) $(SKEW_SDC_FILES)
SKEW_FINAL_INPUTS = $(SKEW)/eco/eco.def flow/final.tcl scripts/merge_gds.py $(BACKEND_COMMON) $(SKEW_SDC_FILES)

$(SKEW)/eco/inputs.sha: $(BACKEND)/final/final.def FORCE
	@scripts/stamp $@ $(SKEW_ECO_INPUTS) -- $(call settings,$(ECO_SETTINGS))

$(SKEW)/final/inputs.sha: $(SKEW)/eco/eco.def FORCE
	@scripts/stamp $@ $(SKEW_FINAL_INPUTS) -- $(call settings,$(FINAL_SETTINGS))

# ----------------------------------------------------------------------------
# Hold repair between the clocks
# ----------------------------------------------------------------------------

$(SKEW)/eco/eco.def: $(SKEW)/eco/inputs.sha
	SDC_DIR=$(SKEW_SDC_DIR) STAGE_DIR=$(@D) START_DB=$(BACKEND)/final/final.odb \
	    $(run_stage) flow/skew_eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	grep -E '^(before|eco|stage):' $(@D)/eco.log

# ----------------------------------------------------------------------------
# Final files and GDS
# ----------------------------------------------------------------------------

$(SKEW_LAYOUT)/final.def: $(SKEW)/final/inputs.sha
	SDC_DIR=$(SKEW_SDC_DIR) STAGE_DIR=$(@D) ROUTED_DB=$(SKEW)/eco/eco.odb \
	    $(run_stage) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	grep -E '^(final|stage):' $(@D)/final.log

$(SKEW_LAYOUT)/final.gds: $(SKEW_LAYOUT)/final.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(DESIGN_NAME) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/merge.log 2>&1 || { tail -20 $(@D)/merge.log; exit 1; }
	cat $(@D)/merge.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of the ECO layout, made by the view rules with its layout and
# constraints. They are the ones handed off and kept in views/.
skew-views: $(SKEW_LAYOUT)/final.gds
	$(MAKE) --no-print-directory views $(SKEW_VIEWS)/port_timing.txt $(SKEW_ARGS)

update-views: skew-views
	cp $(patsubst $(VIEWS)/%,$(SKEW_VIEWS)/%,$(KEPT_VIEWS)) views/
	ls -l views

# ----------------------------------------------------------------------------
# Chains of the ECO layout
# ----------------------------------------------------------------------------

check-floorplan-skew: $(SKEW_LAYOUT)/final.def
	$(MAKE) --no-print-directory check-floorplan-final $(SKEW_ARGS)

# ----------------------------------------------------------------------------
# Reports of the ECO's runs
# ----------------------------------------------------------------------------

# Worst setup and hold slack between core_clk and ctl_clk in each direction,
# from the endpoint tables of a whole run
DOMAIN_RUN ?= build/signoff/$(TOP)-skew

.PHONY: domain-slacks drc-windows

domain-slacks:
	python3 scripts/domain_slacks.py $(DOMAIN_RUN)

# The DRC windows that the ECO's whole run and the further draws of the drc
# check (one folder each, build/signoff/drc-seedN) have covered
DRC_RUNS ?= build/signoff/$(TOP)-skew $(sort $(wildcard build/signoff/drc-seed*))

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) --die $(wordlist 3,4,$(DIE_AREA))

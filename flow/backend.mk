# ----------------------------------------------------------------------------
# backend.mk
# Clock tree, routing, ECO, final and view stages
# ----------------------------------------------------------------------------

# Stage folders of the back end and the placed database they start from
BACKEND  ?= $(BUILD)
PLACE_DB ?= $(BUILD)/place/place.odb

.PHONY: cts route eco final views hold-census check-floorplan-final port-timing port-timing-bad \
        picture-floorplan

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

export MODES            = func shift mbist
export SDC_DIR          = constraints
export CLOCK_PORTS      = core_clk ctl_clk scan_clk
export ROUTER_HOOKS     = tools/backend_hooks.tcl

# Port buffers
export PORT_BUFFER      = BUFx2_ASAP7_75t_L

# Clock trees, in ps
export CTS_MIN_LAYER    = M4
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER  = BUFx16f_ASAP7_75t_L
export CTS_SRAM_BUFFER  = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_*

# SRAM clock latency at the macro pin against the mean arrival at the
# registers of its port, by macro kind: target and tolerance at each corner
# of func, from the windows of the specification, section 2.4
export SRAM_LATENCY_SLOW = fakeregfile_128x64 -25  95  fakeram_256x128 -75  75  fakeram7_256x34 -35  70
export SRAM_LATENCY_FAST = fakeregfile_128x64 -75  70  fakeram_256x128 -95  50  fakeram7_256x34 -95  70

# A gate is tapped only from a tree net with a pin within CTS_SRAM_REACH um,
# which bounds the tap wire. At 40 um the banks in the east half found no net
# early enough at FF. The best CTS_SRAM_TRIES nets by prediction are measured
# on the estimated tree.
export CTS_SRAM_REACH   = 100
export CTS_SRAM_TRIES   = 8
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTL_CLOCK_MUX    = u_ctl_clock_mux.u_mux
export CTS_MAX_SLEW     = 40
export CTS_MAX_SKEW     = 30
export CTS_CLUSTER_SIZE = 32

# Timing repair, in ps
export CTS_SETUP_MARGIN = 10
export HOLD_MARGIN      = 5
export HOLD_CELLS       = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing, in ps where a time
# Share of each layer's tracks held back from global routing. Over the SRAMs
# M1 to M4 are blocked and M6 is the only horizontal layer, where the read
# buses of the egress banks cross the map banks. M6 and M7 have no pins to
# reach, so they keep less back: at 0.25 on every layer 1,556 gcell edges
# overflowed, at 0.15 on M6 and M7 33, and at 0.10 none. Above the corner of
# the first map bank the routes round the macro on M2 and M4, where the
# repaired route of 57fbefc left two edges a track over at 0.25 and one at
# 0.20 on M4 alone. Below egress bank 2, whose read data pins face east,
# routes to the logic west of it turn round the bank's foot in the core
# margin on M2 and M4. With the SRAM clock taps placed by latency, 0.20 on
# both left one gcell edge there a track over, and with the taps of the
# release 1.3 targets 0.15 still did, so both take 0.10.
export GRT_ADJUSTMENT   = M2 0.10 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.10
export GRT_SETUP_MARGIN = 5

# Sign-off read hold at the fast corner 3 ps below the router's extraction,
# so global routes and the ECO keep that much.
export GRT_HOLD_MARGIN  = 3
export ROUTE_GATE       = 20
export ANTENNA_MARGIN   = 10
fill_cells              = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS       = $(foreach vt,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),$(fill_cells)))

# ECO on the routed database, on the router's own extraction. On the same
# layout, sign-off's extraction read hold at the fast corner up to 4.1 ps
# worse at one endpoint and 2.5 ps at 99 in 100 (make compare-extraction), so
# the ECO repairs hold to 5 ps.
export ECO_HOLD_MARGIN  = 5

# Paths from the input ports keep more hold in the ECO, since sign-off counts
# their budgets from another register (eco.tcl), in ps. A delay cell goes
# only where setup keeps PORT_HOLD_SETUP_ROOM.
export PORT_HOLD_MARGIN     = 20
export PORT_HOLD_CELL       = HB2xp67_ASAP7_75t_L
export PORT_HOLD_SETUP_ROOM = 100

# Final files. Cells without logic stay out of the netlist, and the SRAM
# stand-ins, which have no layout, stay empty in the GDS.
export PHYSICAL_CELLS   = TAPCELL* FILLER* DECAP*
GDS_FILES               = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY         = fake.*
KLAYOUT_TECH            = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE             ?= python3

# Hand-off views, named by sign-off's corners, with the flow's corner of each
VIEWS                   = $(BACKEND)/views
VIEW_CORNERS            = ss tt ff
view_corner_ss          = slow
view_corner_tt          = typical
view_corner_ff          = fast

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

BACKEND_COMMON   = flow/common.tcl flow/backend.tcl $(ROUTER_HOOKS) $(SDC_FILES)

CTS_INPUTS       = $(PLACE_DB) flow/cts.tcl flow/scan_reorder.tcl $(BACKEND_COMMON)
CTS_SETTINGS     = DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO MODES CLOCK_PORTS PORT_BUFFER \
                   CTS_MIN_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_SRAM_BUFFER MACRO_CLOCK_GATE SRAM_LATENCY_SLOW SRAM_LATENCY_FAST \
                   CTS_SRAM_REACH CTS_SRAM_TRIES CTS_DELAY_BUFFER CTL_CLOCK_MUX CTS_MAX_SLEW \
                   CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_SETUP_MARGIN HOLD_MARGIN HOLD_CELLS \
                   SCAN_CHAINS SCAN_EXCLUDE SCAN_NO_TAIL ROUTER_VERSION

ROUTE_INPUTS     = $(BACKEND)/cts/cts.odb flow/route.tcl $(BACKEND_COMMON)
ROUTE_SETTINGS   = DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER MODES CTS_MIN_LAYER HOLD_MARGIN HOLD_CELLS \
                   GRT_ADJUSTMENT GRT_SETUP_MARGIN GRT_HOLD_MARGIN ROUTE_GATE ANTENNA_MARGIN FILL_CELLS ROUTER_VERSION

ECO_INPUTS       = $(BACKEND)/route/route.odb flow/eco.tcl $(BACKEND_COMMON)
ECO_SETTINGS     = $(ROUTE_SETTINGS) ECO_HOLD_MARGIN PORT_HOLD_MARGIN PORT_HOLD_CELL PORT_HOLD_SETUP_ROOM

FINAL_INPUTS     = $(BACKEND)/eco/eco.odb flow/final.tcl scripts/merge_gds.py $(BACKEND_COMMON)
FINAL_SETTINGS   = DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES MODES PHYSICAL_CELLS \
                   TECH_LEF SC_LEF MACRO_LEF GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH ROUTER_VERSION

$(BACKEND)/%/inputs.sha: FORCE
	@scripts/stamp $@ $($(call upper,$*)_INPUTS) -- $(call settings,$($(call upper,$*)_SETTINGS))

# A stage's run time and peak memory go to the end of its log.
run_stage = /usr/bin/time -f 'stage: wall %e s, peak %M kB' $(ROUTER_RUN)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

cts: $(BACKEND)/cts/cts.odb

$(BACKEND)/cts/cts.odb: $(BACKEND)/cts/inputs.sha
	STAGE_DIR=$(@D) PLACE_DB=$(PLACE_DB) \
	    $(run_stage) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	grep -E '^(ports|tap|balance|scan reorder|tree|cts|stage):' $(@D)/cts.log

$(BACKEND)/cts/inputs.sha: $(PLACE_DB)
$(BACKEND)/route/inputs.sha: $(BACKEND)/cts/cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(BACKEND)/route/route.odb

$(BACKEND)/route/route.odb: $(BACKEND)/route/inputs.sha
	STAGE_DIR=$(@D) CTS_DB=$(BACKEND)/cts/cts.odb \
	    $(run_stage) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	grep -E '^(groute|repair|route|stage):' $(@D)/route.log

$(BACKEND)/eco/inputs.sha: $(BACKEND)/route/route.odb

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

eco: $(BACKEND)/eco/eco.odb

$(BACKEND)/eco/eco.odb: $(BACKEND)/eco/inputs.sha
	STAGE_DIR=$(@D) ROUTE_DB=$(BACKEND)/route/route.odb \
	    $(run_stage) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	grep -E '^(before|eco|stage):' $(@D)/eco.log

$(BACKEND)/final/inputs.sha: $(BACKEND)/eco/eco.odb

# ----------------------------------------------------------------------------
# Final files and GDS
# ----------------------------------------------------------------------------

final: $(BACKEND)/final/final.gds

$(BACKEND)/final/final.def: $(BACKEND)/final/inputs.sha
	STAGE_DIR=$(@D) ROUTED_DB=$(BACKEND)/eco/eco.odb \
	    $(run_stage) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	grep -E '^(final|stage):' $(@D)/final.log

$(BACKEND)/final/final.gds: $(BACKEND)/final/final.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(DESIGN_NAME) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/merge.log 2>&1 || { tail -20 $(@D)/merge.log; exit 1; }
	cat $(@D)/merge.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The layout that the views and the later reports read. LAYOUT and SDC_DIR
# may name another final layout and its constraints.
LAYOUT        ?= $(BACKEND)/final

VIEW_BASE      = $(VIEWS)/$(DESIGN_NAME)
VIEW_LIBERTY   = $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib)
VIEW_SPEF      = $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).spef)
VIEW_SDC       = $(foreach mode,$(MODES),$(VIEW_BASE)_$(mode).sdc)
VIEW_FILES     = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_LIBERTY) $(VIEW_SPEF) \
                 $(VIEW_SDC) $(VIEW_BASE)_pins.txt
VIEW_INPUTS    = $(LAYOUT)/final.def scripts/view_header.py $(BACKEND_COMMON)

# $(call view_header,FILE,TITLE,GENERATOR)
view_header    = python3 scripts/view_header.py $(1) --block $(DESIGN_NAME) --target views \
                 --title '$(2)' --generator $(3)

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

$(VIEW_BASE).gds: $(LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_BASE).v: $(LAYOUT)/final.def scripts/view_header.py
	mkdir -p $(@D)
	cp $(LAYOUT)/final.v $@
	$(call view_header,$@,final netlist,flow/final.tcl)

$(VIEW_BASE)_pins.txt: $(LAYOUT)/final.def scripts/pin_order.py scripts/view_header.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< $@
	$(call view_header,$@,pin order,scripts/pin_order.py)

$(VIEW_BASE).lef $(VIEW_SDC) &: $(VIEW_INPUTS) flow/abstract.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) VIEWS_DIR=$(@D) FINAL_DB=$(LAYOUT)/final.odb \
	    $(run_stage) flow/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -30 $(@D)/abstract.log; exit 1; }
	grep -E '^(views|stage):' $(@D)/abstract.log
	$(call view_header,$(VIEW_BASE).lef,LEF abstract,flow/abstract.tcl)
	$(foreach mode,$(MODES),$(call view_header,$(VIEW_BASE)_$(mode).sdc,constraints of mode $(mode),flow/abstract.tcl) &&) true

# The models are timed from the functional constraints without the input
# driving cells, since a model would count that cell into every arc from an
# input. The copy must hold no driving cell at all.
MODEL_SDC      = $(VIEWS)/model_sdc

MODEL_SDC_FILES = $(SDC_FILES) $(wildcard constraints/*/*.sdc)

$(MODEL_SDC)/$(SDC_DIR)/func.sdc: $(MODEL_SDC_FILES)
	rm -rf $(MODEL_SDC)
	for file in $(MODEL_SDC_FILES); do \
	    mkdir -p $(MODEL_SDC)/$$(dirname $$file); \
	    grep -v '^set_driving_cell' $$file > $(MODEL_SDC)/$$file; \
	done
	! grep -rn set_driving_cell $(MODEL_SDC)

$(VIEW_BASE)_%.lib $(VIEW_BASE)_%.spef: $(VIEW_INPUTS) $(MODEL_SDC)/$(SDC_DIR)/func.sdc flow/views.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) VIEWS_DIR=$(@D) VIEW_CORNER=$(view_corner_$*) VIEW_LIBRARY=$(DESIGN_NAME)_$* \
	    VIEW_SDC=$(MODEL_SDC)/$(SDC_DIR)/func.sdc FINAL_DB=$(LAYOUT)/final.odb \
	    $(run_stage) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }
	grep -E '^(views|stage):' $(@D)/views_$*.log
	$(call view_header,$(VIEW_BASE)_$*.lib,timing model at $(call upper,$*),flow/views.tcl)
	$(call view_header,$(VIEW_BASE)_$*.spef,parasitics at $(call upper,$*),flow/views.tcl)

# The abstract, the models and the pin order of the hand-off layout are also
# kept in views/, where sign-off's rebuilt check holds them equal to the ones
# just built (make update-views).
KEPT_VIEWS     = $(VIEW_BASE).lef $(VIEW_LIBERTY) $(VIEW_BASE)_pins.txt

# Worst check and delay of each port group, from the models kept in views/
PORT_MODELS   ?= $(foreach corner,$(VIEW_CORNERS),views/$(DESIGN_NAME)_$(corner).lib)

port-timing:
	python3 scripts/port_timing.py $(PORT_MODELS)

# The report must stop on a model that is cut short.
port-timing-bad:
	rm -rf $(VIEWS)/port_timing_bad
	mkdir -p $(VIEWS)/port_timing_bad
	head -n 5000 $(firstword $(PORT_MODELS)) > $(VIEWS)/port_timing_bad/cut.lib
	! python3 scripts/port_timing.py $(VIEWS)/port_timing_bad/cut.lib 2> $(VIEWS)/port_timing_bad/error.txt
	cat $(VIEWS)/port_timing_bad/error.txt
	grep -q 'ends inside a group' $(VIEWS)/port_timing_bad/error.txt

# ----------------------------------------------------------------------------
# Extraction against sign-off's
# ----------------------------------------------------------------------------

# The ECO times the routed database on the router's own extraction. This
# target times the final layout on that and on the SPEF of the last whole
# sign-off run, endpoint by endpoint: hold at the fast corner, setup at the
# slow one.
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN_NAME)/parasitics
COMPARE_DIR         = $(BACKEND)/compare
compare_run = STAGE_DIR=$(COMPARE_DIR) FINAL_DB=$(LAYOUT)/final.odb \
    COMPARE_PATHS=20000 $(ROUTER_RUN) flow/extraction_compare.tcl

.PHONY: compare-extraction
compare-extraction: $(LAYOUT)/final.def
	mkdir -p $(COMPARE_DIR)
	test -s $(SIGNOFF_PARASITICS)/FF.spef && test -s $(SIGNOFF_PARASITICS)/SS.spef
	COMPARE_CORNER=fast COMPARE_SIDE=hold COMPARE_WINDOW=40 COMPARE_SPEF=extraction \
	    COMPARE_OUT=$(COMPARE_DIR)/hold_router.txt $(compare_run) > $(COMPARE_DIR)/hold_router.log 2>&1
	COMPARE_CORNER=fast COMPARE_SIDE=hold COMPARE_WINDOW=40 COMPARE_SPEF=$(SIGNOFF_PARASITICS)/FF.spef \
	    COMPARE_OUT=$(COMPARE_DIR)/hold_signoff.txt $(compare_run) > $(COMPARE_DIR)/hold_signoff.log 2>&1
	COMPARE_CORNER=slow COMPARE_SIDE=setup COMPARE_WINDOW=300 COMPARE_SPEF=extraction \
	    COMPARE_OUT=$(COMPARE_DIR)/setup_router.txt $(compare_run) > $(COMPARE_DIR)/setup_router.log 2>&1
	COMPARE_CORNER=slow COMPARE_SIDE=setup COMPARE_WINDOW=300 COMPARE_SPEF=$(SIGNOFF_PARASITICS)/SS.spef \
	    COMPARE_OUT=$(COMPARE_DIR)/setup_signoff.txt $(compare_run) > $(COMPARE_DIR)/setup_signoff.log 2>&1
	python3 scripts/compare_slacks.py --side hold $(COMPARE_DIR)/hold_router.txt $(COMPARE_DIR)/hold_signoff.txt
	python3 scripts/compare_slacks.py --side setup $(COMPARE_DIR)/setup_router.txt $(COMPARE_DIR)/setup_signoff.txt

# ----------------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------------

picture-routed: $(LAYOUT)/final.def flow/picture_routed.tcl
	PICTURE_DEF=$< PICTURE_PNG=runs/final.png PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture_routed.tcl > $(LAYOUT)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT)/picture.log; exit 1; }
	ls -l runs/final.png

# ----------------------------------------------------------------------------
# Chains of the final layout
# ----------------------------------------------------------------------------

# The chains are stitched again after the clock tree, so the final DEF is held
# to the floorplan and scan targets of the placed one, and its damaged copies
# must fail.
check-floorplan-final: $(LAYOUT)/final.def
	python3 scripts/check_floorplan.py --netlist $(BUILD)/synth/synth.v $<
	python3 scripts/check_floorplan.py --broken-copy --netlist $(BUILD)/synth/synth.v $<

# ----------------------------------------------------------------------------
# Hold buffers by path
# ----------------------------------------------------------------------------

# Counts the hold buffers of the tree and final databases by the paths they
# serve. CENSUS_FROM may name the stage folders of another build.
CENSUS_FROM ?= $(BACKEND)
CENSUS_DIR  ?= $(BACKEND)/census

hold-census:
	mkdir -p $(CENSUS_DIR)
	for stage in cts final; do \
	    STAGE_DIR=$(CENSUS_DIR) CENSUS_DB=$(CENSUS_FROM)/$$stage/$$stage.odb CENSUS_OUT=$(CENSUS_DIR)/$$stage.txt \
	        $(ROUTER_RUN) flow/hold_census.tcl > $(CENSUS_DIR)/$$stage.log 2>&1 || { tail -20 $(CENSUS_DIR)/$$stage.log; exit 1; }; \
	    echo "$$stage"; cat $(CENSUS_DIR)/$$stage.txt; \
	done

# The small picture of the README: macros by role, standard cells and the
# pins of each port group, drawn from the final DEF
picture-floorplan: $(LAYOUT)/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --lef $(SC_LEF) $(MACRO_LEF) \
	    --out runs/floorplan.png --width 480
	ls -l runs/floorplan.png

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Slew and latency at every SRAM clock pin against its target, the delay
# cells on SRAM inputs, the setup slack of each macro clock gate's enable and
# the cells between the clock mux and each gate, on a final database
# (MACRO_CLOCK_DB), for comparison between layouts. The report fails when a
# pin misses its target at either corner, when a gate or the demand table's
# buffer takes a clock other than core_clk or through other cells than
# buffers, or when a summary is missing.
MACRO_CLOCK_DB  ?= $(LAYOUT)/final.odb
MACRO_CLOCK_OUT ?= $(dir $(MACRO_CLOCK_DB))macro_clocks.txt

.PHONY: macro-clock-report macro-clock-report-bad
macro-clock-report:
	mkdir -p $(dir $(MACRO_CLOCK_OUT))
	rm -f $(MACRO_CLOCK_OUT:.txt=_slow.txt) $(MACRO_CLOCK_OUT:.txt=_fast.txt)
	for corner in slow fast; do \
	    STAGE_DIR=$(dir $(MACRO_CLOCK_OUT)) FINAL_DB=$(MACRO_CLOCK_DB) MACRO_CLOCK_CORNER=$$corner \
	        MACRO_CLOCK_OUT=$(MACRO_CLOCK_OUT:.txt=_$$corner.txt) \
	        $(ROUTER_RUN) flow/macro_clocks.tcl > $(MACRO_CLOCK_OUT:.txt=_$$corner.log) 2>&1 \
	        || { tail -20 $(MACRO_CLOCK_OUT:.txt=_$$corner.log); exit 1; }; \
	done
	cat $(MACRO_CLOCK_OUT:.txt=_slow.txt) $(MACRO_CLOCK_OUT:.txt=_fast.txt) > $(MACRO_CLOCK_OUT)
	cat $(MACRO_CLOCK_OUT)
	@missed=$$(grep -v '^path ' $(MACRO_CLOCK_OUT) | grep -c ' FAIL ' || true); \
	wrong=$$(grep -c '^path .* FAIL ' $(MACRO_CLOCK_OUT) || true); \
	for corner in slow fast; do \
	    grep -q "^$$corner latency: [0-9]* of [0-9]* SRAM clock pins" $(MACRO_CLOCK_OUT) \
	        || { echo "macro clock report: FAIL no $$corner summary"; exit 1; }; \
	done; \
	grep -q '^clock paths: [0-9]* of [0-9]* SRAM clock drivers' $(MACRO_CLOCK_OUT) \
	    || { echo "macro clock report: FAIL no clock path summary"; exit 1; }; \
	if [[ $$wrong -gt 0 ]]; then echo "macro clock report: FAIL $$wrong SRAM clock drivers off the core_clk buffer path"; fi; \
	if [[ $$missed -gt 0 ]]; then echo "macro clock report: FAIL $$missed pin corners miss their latency target"; fi; \
	if [[ $$wrong -gt 0 || $$missed -gt 0 ]]; then exit 1; fi; \
	echo "macro clock report: PASS every SRAM clock pin within its latency target at both corners, every SRAM clock driver on core_clk through buffers"

# The same report with every tolerance narrowed to 1 ps must fail.
MACRO_CLOCK_BAD = $(dir $(MACRO_CLOCK_OUT))macro_clocks_bad
narrow_targets  = $(shell echo $(1) | awk '{ for (i = 1; i <= NF; i += 3) printf "%s %s 1 ", $$i, $$(i + 1) }')

macro-clock-report-bad:
	mkdir -p $(MACRO_CLOCK_BAD)
	! $(MAKE) --no-print-directory macro-clock-report MACRO_CLOCK_OUT=$(MACRO_CLOCK_BAD)/macro_clocks.txt \
	    SRAM_LATENCY_SLOW='$(call narrow_targets,$(SRAM_LATENCY_SLOW))' \
	    SRAM_LATENCY_FAST='$(call narrow_targets,$(SRAM_LATENCY_FAST))' > $(MACRO_CLOCK_BAD)/report.txt 2>&1
	grep -E '( FAIL |^macro clock report)' $(MACRO_CLOCK_BAD)/report.txt
	grep -q '^macro clock report: FAIL [0-9]* pin corners miss their latency target' $(MACRO_CLOCK_BAD)/report.txt

# A copy of the final database with one SRAM gate moved below a register
# clock gate must fail the clock path check.
MACRO_CLOCK_PATH_BAD = $(dir $(MACRO_CLOCK_OUT))macro_clock_path_bad

.PHONY: macro-clock-path-bad
macro-clock-path-bad:
	mkdir -p $(MACRO_CLOCK_PATH_BAD)
	FINAL_DB=$(MACRO_CLOCK_DB) BAD_DB=$(MACRO_CLOCK_PATH_BAD)/final.odb \
	    $(ROUTER_RUN) flow/macro_clock_misfeed.tcl > $(MACRO_CLOCK_PATH_BAD)/misfeed.log 2>&1 \
	    || { tail -20 $(MACRO_CLOCK_PATH_BAD)/misfeed.log; exit 1; }
	grep '^misfeed:' $(MACRO_CLOCK_PATH_BAD)/misfeed.log
	! $(MAKE) --no-print-directory macro-clock-report MACRO_CLOCK_DB=$(MACRO_CLOCK_PATH_BAD)/final.odb \
	    MACRO_CLOCK_OUT=$(MACRO_CLOCK_PATH_BAD)/macro_clocks.txt > $(MACRO_CLOCK_PATH_BAD)/report.txt 2>&1
	grep -E '(^path .* FAIL |^clock paths|^macro clock report)' $(MACRO_CLOCK_PATH_BAD)/report.txt
	grep -q '^macro clock report: FAIL [0-9]* SRAM clock drivers off the core_clk buffer path' \
	    $(MACRO_CLOCK_PATH_BAD)/report.txt
	rm -f $(MACRO_CLOCK_PATH_BAD)/final.odb

# Window of clock arrival at every SRAM clock pin, counted from the mean
# arrival at the registers of its port, and the window of each macro kind, on
# a final database, one corner a session
MACRO_WINDOW_OUT ?= $(dir $(MACRO_CLOCK_DB))macro_windows.txt

.PHONY: macro-clock-windows
macro-clock-windows:
	mkdir -p $(dir $(MACRO_WINDOW_OUT))
	for corner in slow fast; do \
	    STAGE_DIR=$(dir $(MACRO_WINDOW_OUT)) FINAL_DB=$(MACRO_CLOCK_DB) MACRO_CLOCK_CORNER=$$corner \
	        MACRO_CLOCK_OUT=$(MACRO_WINDOW_OUT:.txt=_$$corner.txt) \
	        $(ROUTER_RUN) flow/macro_windows.tcl > $(MACRO_WINDOW_OUT:.txt=_$$corner.log) 2>&1 \
	        || { tail -20 $(MACRO_WINDOW_OUT:.txt=_$$corner.log); exit 1; }; \
	done
	cat $(MACRO_WINDOW_OUT:.txt=_slow.txt) $(MACRO_WINDOW_OUT:.txt=_fast.txt) > $(MACRO_WINDOW_OUT)
	cat $(MACRO_WINDOW_OUT)

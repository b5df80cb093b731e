# ----------------------------------------------------------------------------
# Makefile
# Build and check targets of monetite_sch
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP         := monetite_sch
BUILD       := build/$(TOP)
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

include flow/config.mk
include tools/tools.mk

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES   := $(wildcard constraints/*.sdc)
export RTL_FILES TOP

settings = $(foreach name,$(1),$(name)=$($(name)))
empty   :=
space   := $(empty) $(empty)
comma   := ,

# The build folder is a link that may point at a folder not made yet.
$(shell mkdir -p $$(readlink -m build))

.PHONY: all synth floorplan place equiv early check-floorplan check-flow drop picture bench ci FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the contents of its inputs or its settings change.
SYNTH_INPUTS     = design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES)
SYNTH_SETTINGS   = TOP QUEUE_DEPTH DONT_USE_CELLS SLOW_LIB_FILES MACRO_LIB_FILES \
                   TECH_LEF SC_LEF SYNTH_SDC SYNTH_VERSION

FLOORPLAN_INPUTS   = $(BUILD)/synth/synth.v flow/common.tcl flow/floorplan.tcl flow/macros.tcl \
                     flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl $(SDC_FILES)
FLOORPLAN_SETTINGS = DESIGN_NAME TECH_LEF SC_LEF MACRO_LEF SLOW_LIB_FILES MACRO_LIB_FILES \
                     FLOW_SDC PLACE_SITE DIE_AREA CORE_AREA \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL_NAME TAP_DISTANCE \
                     MACRO_DEMAND MACRO_INGRESS MACRO_EGRESS MACRO_MAP MACRO_MIN_CHANNEL \
                     MACRO_HALO MACRO_PIN_CLEARANCE PIN_LAYER_NORTH PIN_LAYER_WEST BUMP_PITCH BUMP_OFFSET BUMP_OFFSET_Y MESH_PITCH MESH_WIDTH_M8 MESH_WIDTH_M9 EDGE_CLEARANCE EDGE_NETS_WEST EDGE_NETS_EAST \
                     VT_TAGS SCAN_FLOP_MAP SCAN_EXCLUDE ROUTER_VERSION

PLACE_INPUTS     = $(BUILD)/floorplan/floorplan.odb flow/common.tcl flow/place.tcl \
                   flow/scan_stitch.tcl flow/report.tcl $(SDC_FILES)
PLACE_SETTINGS   = DESIGN_NAME SLOW_LIB_FILES MACRO_LIB_FILES FLOW_SDC DONT_USE_CELLS \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS SCAN_BAND \
                   SCAN_NO_TAIL ROUTER_VERSION

$(BUILD)/%/inputs.sha: FORCE
	@scripts/stamp $@ $($(call upper,$*)_INPUTS) -- $(call settings,$($(call upper,$*)_SETTINGS))

upper = $(shell echo $(1) | tr a-z A-Z)

# Each stamp is taken after the stage before it is up to date.
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/synth.v
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/floorplan.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) SYNTH_STAGES=$(@D)/stages SYNTH_NETLIST=$@ \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -A12 '^cells ' $(@D)/synth.log

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A second synthesis keeps the units apart, and its sum is compared with the
# flat count. Kept borders stop logic from merging across units, and a change
# of the text draws the cells anew, so the two agree only within a share.
UNITS_DIR           ?= $(BUILD)/units
UNIT_CELL_TOLERANCE ?= 8

.PHONY: unit-cells

unit-cells: $(BUILD)/synth/synth.v
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	SYNTH_DIR=$(UNITS_DIR) SYNTH_STAGES=$(UNITS_DIR)/stages SYNTH_NETLIST=$(UNITS_DIR)/units.v \
	    $(SYNTH_UNITS_RUN) > $(UNITS_DIR)/synth.log 2>&1 || { tail -30 $(UNITS_DIR)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(UNITS_DIR)/units.v --flat $< --top $(TOP) --units $(UNIT_MODULES) \
	    --macros $(MACRO_NAMES) --tolerance $(UNIT_CELL_TOLERANCE) | tee $(UNITS_DIR)/unit_cells.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) SYNTH_NETLIST=$(BUILD)/synth/synth.v \
	    $(ROUTER_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	grep -E '^(outline|macro channels|macro pins|scan swap)' $(@D)/floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/place/place.odb

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(BUILD)/floorplan/floorplan.odb \
	    $(ROUTER_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	grep -E '^scan stitch' $(@D)/place.log
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

EQUIV_DIR := $(shell readlink -m build)/$(TOP)/equiv

equiv: $(BUILD)/synth/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) \
	    -G QUEUE_DEPTH=$(QUEUE_DEPTH) --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(BUILD)/synth/synth.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	{ cat $(EQUIV_JOB); echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)))']"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log

early: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/place.def

check-floorplan: $(BUILD)/place/place.odb
	python3 scripts/check_floorplan.py --netlist $(BUILD)/synth/synth.v $(BUILD)/place/place.def
	python3 scripts/check_floorplan.py --broken-copy --netlist $(BUILD)/synth/synth.v $(BUILD)/place/place.def

drop: $(BUILD)/place/place.odb
	mkdir -p $(BUILD)/drop
	STAGE_DIR=$(BUILD)/drop DROP_DEF=$(BUILD)/place/place.def QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/drop.tcl > $(BUILD)/drop/drop.log 2>&1 || { tail -30 $(BUILD)/drop/drop.log; exit 1; }
	grep -E '^drop:|IR drop|Percentage|Total power|Net  ' $(BUILD)/drop/drop.log

picture: $(BUILD)/place/place.odb
	PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=runs/place.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail -20 $(BUILD)/place/picture.log; exit 1; }
	ls -l runs/place.png

check-flow: $(BUILD)/place/place.odb
	mkdir -p $(BUILD)/faults
	STAGE_DIR=$(BUILD)/faults PLACE_DB=$(BUILD)/place/place.odb \
	    $(ROUTER_RUN) flow/fault_checks.tcl > $(BUILD)/faults/faults.log 2>&1 || { tail -20 $(BUILD)/faults/faults.log; exit 1; }
	grep '^fault check' $(BUILD)/faults/faults.log

BENCH_CHECKS := lock,design,bench

bench:
	signoff run signoff/$(TOP).toml --only $(BENCH_CHECKS)

# CI adds the mutant draw and the coverage of the same runs.
ci: BENCH_CHECKS := lock,design,bench,mutants,coverage
ci: bench bench-depths bench-depths-bad place equiv early check-floorplan check-flow

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Each job proves that a mutant changes no output, or proves a lemma that
# another job assumes. A mutant's copy of its module is made here by sed, with
# exactly one line changed. The -bad targets make a change that the job must
# catch, and pass only when the proof fails (status 2).
PROOF_DIR   := build/proofs
PROOF_TIME  := 3600
PROOF_JOB   := tests/mutant_proofs.sby
PROOF_FILES := tests/icg_model.sv rtl/cell_clock_gate.sv rtl/sch_timebase.sv rtl/sch_broadcast.sv \
               rtl/sch_rearrange.sv rtl/sch_occupancy.sv rtl/sch_intake.sv tests/swap_reset_miter.sv \
               tests/occupancy_miter.sv tests/occupancy_read_miter.sv tests/issue_hold.sv \
               tests/broadcast_read_miter.sv tests/icg_x8_model.sv rtl/cell_macro_clock_gate.sv \
               tests/regfile_128x64_model.sv rtl/mem_occupancy.sv tests/read_gate_miter.sv

PROOFS := proof-swap-reset proof-swap-reset-bad proof-ingress-write proof-ingress-write-bad \
          proof-occupancy-read proof-occupancy-read-bad proof-issue-hold proof-issue-hold-bad \
          proof-broadcast-read proof-broadcast-read-bad proof-read-gate proof-read-gate-bad

.PHONY: proofs $(PROOFS)

proofs: $(PROOFS)

# The copy is named MODULE_changed unless NAME is given.
# $(call prove,TASK,EXPECTED_STATUS[,MODULE,SED_EXPRESSION[,NAME]])
define prove
	rm -rf $(PROOF_DIR)/$@
	mkdir -p $(PROOF_DIR)/$@
	if [[ -n "$(3)" ]]; then \
	  sed -e $(4) rtl/$(3).sv > $(PROOF_DIR)/$@/edited.sv; \
	  test $$(diff rtl/$(3).sv $(PROOF_DIR)/$@/edited.sv | grep -c '^>') -eq 1; \
	  sed -e 's/^module $(3) (/module $(or $(5),$(3)_changed) (/' $(PROOF_DIR)/$@/edited.sv > $(PROOF_DIR)/$@/changed.sv; fi
	{ cat $(PROOF_JOB); echo '[files]'; for file in $(PROOF_FILES) $$(ls $(PROOF_DIR)/$@/changed.sv 2> /dev/null); do \
	  readlink -f $$file; done; } > $(PROOF_DIR)/$@/job.sby
	cd $(PROOF_DIR)/$@ && status=0 && { timeout $(PROOF_TIME) sby -f job.sby $(1) > sby.log 2>&1 || status=$$?; } && \
	  echo $$status > status
	tail -3 $(PROOF_DIR)/$@/sby.log
	test "$$(cat $(PROOF_DIR)/$@/status)" = $(2)
endef

# The broadcaster's swap flag reset to 1 changes no output.
proof-swap-reset:
	$(call prove,swap_reset,0,sch_broadcast,"s/swap        <= 1'b0;/swap        <= 1'b1;/")

# A map burst start flag set by reset is seen at the port.
proof-swap-reset-bad:
	$(call prove,swap_reset,2,sch_broadcast,"s/map_start <= 1'b0;/map_start <= 1'b1;/")

# An ingress bank write enable that is 1 in every cycle writes with a mask of
# 0 outside the bank's writes, so nothing is stored.
proof-ingress-write:
	$(call prove,ingress_write,0,sch_occupancy,"s/assign ingress_write\[b\] = write_occupancy \& /assign ingress_write[b] = 1'b1 \& /")

# Without the sweep term the sweep clears no ingress bank.
proof-ingress-write-bad:
	$(call prove,ingress_write,2,sch_occupancy,"s/assign ingress_wen\[b\]   = sweep_active | /assign ingress_wen[b]   = /")

# Occupancy reads for a demand-table read load read data that is never taken.
# The job assumes the hold of the issued operation that proof-issue-hold
# proves, and checks the egress word only where proof-broadcast-read shows
# that the broadcaster takes it.
proof-occupancy-read:
	$(call prove,occupancy_read,0,sch_occupancy,"s/assign read_cycle = issue_valid \& even_cycle \& (issue_kind != KIND_READ);/assign read_cycle = issue_valid \& even_cycle \& 1'b1;/")

# Without the broadcaster's reads the egress word it takes is stale.
proof-occupancy-read-bad:
	$(call prove,occupancy_read,2,sch_occupancy,"s/assign egress_ren\[b\]   = op_reads | bc_reads;/assign egress_ren[b]   = op_reads;/")

# The issued operation holds from its read edge to its data edge.
proof-issue-hold:
	$(call prove,issue_hold,0)

# An issue register that also loads at even edges lets the operation change
# between its read and its data edge.
proof-issue-hold-bad:
	$(call prove,issue_hold_bad,2,sch_intake,"s/^    if (odd_cycle) begin$$/    if (odd_cycle | even_cycle) begin/",sch_intake)

# The broadcaster takes the egress read data only in the cycle after its own
# read, which proof-occupancy-read assumes.
proof-broadcast-read:
	$(call prove,broadcast_read,0)

# A held second beat loaded outside the read cycle sends stale occupancy. No
# output can differ before the sweep ends, so the proof fails on the held
# word instead.
proof-broadcast-read-bad:
	$(call prove,broadcast_read_bad,2,sch_broadcast,"s/    if (pair_ready) begin/    if (!pair_ready) begin/",sch_broadcast)

# An occupancy bank read gate held open by its test enable clocks the read
# port at edges where the port's read enable is 0, and the macro keeps its
# read data at those edges.
proof-read-gate:
	$(call prove,read_gate,0,mem_occupancy,"/u_read_gate (/$(comma)/);/s/(test_enable)$(comma)/(1'b1)$(comma)/")

# A read gate that never opens outside test mode leaves the read data stale.
proof-read-gate-bad:
	$(call prove,read_gate_bad,2,mem_occupancy,"/u_read_gate (/$(comma)/);/s/(ram_ren)$(comma)/(1'b0)$(comma)/")

include flow/checks.mk
include flow/backend.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The chip places the block on its own bump grid. The drop at another grid
# origin is judged by sign-off's drop check on a copy of the configuration
# that differs only in its bump sources.
ORIGIN_X   ?= 12.5
ORIGIN_Y   ?= 6.5
ORIGIN_TAG  = $(TOP)_origin_$(ORIGIN_X)_$(ORIGIN_Y)

.PHONY: ir-origin
ir-origin:
	mkdir -p build/origins
	python3 scripts/origin_config.py --config signoff/$(TOP).toml --def $(LAYOUT)/final.def \
	    --offset-x $(ORIGIN_X) --offset-y $(ORIGIN_Y) --out build/origins/$(ORIGIN_TAG).toml
	signoff run build/origins/$(ORIGIN_TAG).toml --only ir -j 2 --out build/origins/$(ORIGIN_TAG)

# The drop of a whole run again, from copies of the scripts that its ir check
# generated, with the SRAMs at the limits' estimate alone (DROP_POWER=limits)
# or the bumps at another VDD origin (DROP_ORIGIN="X Y" in um). The sources
# go on the M9 straps of the run's own DEF, the one beside the database that
# its scripts read. The figures are diagnostic estimates and never take the
# place of sign-off's check.
DROP_IR     ?= build/signoff/$(TOP)/ir
DROP_POWER  ?= run
DROP_ORIGIN ?=
DROP_WORK   ?= build/drop_estimate/$(DROP_POWER)_$(if $(strip $(DROP_ORIGIN)),$(subst $(space),_,$(strip $(DROP_ORIGIN))),design)
DROP_BAD     = build/drop_estimate/bad

.PHONY: drop-estimate drop-estimate-bad
drop-estimate:
	python3 scripts/drop_estimate.py --ir $(DROP_IR) --work $(DROP_WORK) --macro-power $(DROP_POWER) \
	    $(if $(strip $(DROP_ORIGIN)),--origin $(DROP_ORIGIN))

# A copy of the run whose VDD script has lost its power list must be refused
# before any solver runs.
drop-estimate-bad:
	rm -rf $(DROP_BAD)
	mkdir -p $(DROP_BAD)/run/ir
	ln -s $(abspath $(DROP_IR)/..)/layout $(DROP_BAD)/run/layout
	ln -s $(abspath $(DROP_IR)/..)/power $(DROP_BAD)/run/power
	cp $(DROP_IR)/VSS.tcl $(DROP_BAD)/run/ir/VSS.tcl
	grep -v '^set ::so::watts ' $(DROP_IR)/VDD.tcl > $(DROP_BAD)/run/ir/VDD.tcl
	! python3 scripts/drop_estimate.py --ir $(DROP_BAD)/run/ir --work $(DROP_BAD)/work 2> $(DROP_BAD)/error.txt
	cat $(DROP_BAD)/error.txt
	grep -q 'expected one line that sets ::so::watts, found 0' $(DROP_BAD)/error.txt
	test ! -e $(DROP_BAD)/work/VDD.log

# The rebuild window of test=workload, which sign-off's power check averages
# over, and the enable duty of every SRAM port inside it. The bench runs on
# the RTL with a probe bound into it, on the kit's cell models; the cycle
# timing is the netlist's.
WINDOW_DIR = build/power_window

.PHONY: power-window
power-window: $(CELL_MODELS)
	rm -rf $(WINDOW_DIR)
	mkdir -p $(WINDOW_DIR)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/$(TOP)_tb.sv tests/power_window_probe.sv > $(WINDOW_DIR)/files.f
	timeout $(OWN_TIMEOUT) $(call sim_bench,$(TOP)_tb,$(WINDOW_DIR)/files.f,QUEUE_DEPTH=$(QUEUE_DEPTH),+test=workload +period_ns=1.12) \
	    > $(WINDOW_DIR)/sim.log 2>&1 || { tail -20 $(WINDOW_DIR)/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(WINDOW_DIR)/sim.log
	! grep -q '^WINDOW FAIL' $(WINDOW_DIR)/sim.log
	grep -E '^(rebuild:|ops_per_kcycle:|WINDOW |DUTY )' $(WINDOW_DIR)/sim.log
	test $$(grep -c '^DUTY ' $(WINDOW_DIR)/sim.log) -eq 21

# A whole run judges the layout that make has just brought up to date. The
# project's checks run on its netlist and DEF even when the run fails, and any
# failure fails the target. A release run adds the release bars, under which
# nothing may be open.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff release update-views domain-slacks drc-windows
signoff: final views
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || status=$$?; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	exit $$status

release: SIGNOFF_FLAGS = --release
release: signoff

# The views handed off are kept in views/, where sign-off's rebuilt check
# compares them with the build.
update-views: views
	cp $(KEPT_VIEWS) views/
	ls -l views

# Worst setup and hold slack between core_clk and ctl_clk in each direction,
# from the endpoint tables of a whole run
DOMAIN_RUN ?= build/signoff/$(TOP)

domain-slacks:
	python3 scripts/domain_slacks.py $(DOMAIN_RUN)

# The DRC windows that a whole run and further draws of the drc check (one
# folder each, build/signoff/drc-seedN) have covered
DRC_RUNS ?= build/signoff/$(TOP) $(sort $(wildcard build/signoff/drc-seed*))

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) --die $(wordlist 3,4,$(DIE_AREA))

# The windows of every seed in DRC_SEEDS, each from a short start of the drc
# check stopped once its window files are cut, and the seeds chosen greedily
# to reach every edge window. DRC_SEED_ROOT is the folder that sign-off runs
# from, and the configuration's paths are relative to it. Seeds already in the
# table are not started again. The chosen seeds then run in full, four at a
# time, into DRC_DRAW_OUT.
DRC_SEED_CONFIG ?= signoff/$(TOP).toml
DRC_SEED_ROOT   ?= .
DRC_SEED_GDS    ?= $(LAYOUT)/final.gds
DRC_SEEDS       ?= 1 200
DRC_SEED_OUT    ?= build/drc_seeds/$(basename $(notdir $(DRC_SEED_CONFIG)))
DRC_DRAW_OUT    ?= build/signoff
DRC_SEED_BAD     = build/drc_seeds/bad

drc_seeds = $(PYTHON_EXE) scripts/drc_seeds.py --die $(wordlist 3,4,$(DIE_AREA)) \
            --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --gds $(abspath $(DRC_SEED_GDS))

.PHONY: drc-seeds drc-seeds-choose drc-seeds-bad drc-draws
drc-seeds:
	$(drc_seeds) --out $(DRC_SEED_OUT) search --config $(DRC_SEED_CONFIG) --root $(DRC_SEED_ROOT) \
	    --seeds $(DRC_SEEDS) --stop-at-edges

drc-seeds-choose:
	$(drc_seeds) --out $(DRC_SEED_OUT) choose

drc-draws:
	mkdir -p $(DRC_DRAW_OUT)
	cut -f 2 $(DRC_SEED_OUT)/chosen.tsv | tail -n +2 | \
	    (cd $(DRC_SEED_ROOT) && xargs -P 4 -I SEED sh -c 'signoff run $(DRC_SEED_CONFIG) --only drc --seed SEED -j 1 \
	    --out $(abspath $(DRC_DRAW_OUT))/drc-seedSEED > $(abspath $(DRC_DRAW_OUT))/drc-seedSEED.log 2>&1') || \
	    { tail -3 $(abspath $(DRC_DRAW_OUT))/drc-seed*.log; exit 1; }

# Placement must stop on a window file cut short, and the search on a start
# that ends before its windows are cut (here a configuration that cannot be
# read). Neither may leave a row in the table.
drc-seeds-bad:
	rm -rf $(DRC_SEED_BAD)
	mkdir -p $(DRC_SEED_BAD)/cut/drc
	ln -s $(abspath $(SIGNOFF_RUN))/drc/window*.gds $(DRC_SEED_BAD)/cut/drc/
	rm $(DRC_SEED_BAD)/cut/drc/window7.gds
	head -c 100000 $(SIGNOFF_RUN)/drc/window7.gds > $(DRC_SEED_BAD)/cut/drc/window7.gds
	! $(drc_seeds) --out $(DRC_SEED_BAD)/table place $(DRC_SEED_BAD)/cut 2> $(DRC_SEED_BAD)/place.txt
	echo 'this is not a configuration' > $(DRC_SEED_BAD)/broken.toml
	! $(drc_seeds) --out $(DRC_SEED_BAD)/table search --config $(DRC_SEED_BAD)/broken.toml --seeds 1 1 \
	    2> $(DRC_SEED_BAD)/search.txt
	cat $(DRC_SEED_BAD)/place.txt $(DRC_SEED_BAD)/search.txt
	grep -q 'window7.gds cannot be read' $(DRC_SEED_BAD)/place.txt
	grep -q 'the start of seed 1 ended (status [0-9]*) before its windows were cut' $(DRC_SEED_BAD)/search.txt
	test ! -s $(DRC_SEED_BAD)/table/seeds.tsv || test $$(wc -l < $(DRC_SEED_BAD)/table/seeds.tsv) -eq 1

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------

# The views of the final layout, the worst port timing of their models and
# the timing, drop, DRC and LVS reports of its last whole sign-off run, with
# a manifest. LVS leaves no file of its own, so its items come from the run's
# report.json.
HANDOFF          = build/handoff/$(TOP)
SIGNOFF_RUN      = build/signoff/$(TOP)
HANDOFF_VIEWS    = $(VIEW_FILES)
HANDOFF_REPORTS  = report.json timing/*/*/*.rpt timing/*/*/sta.tsv ir/*.log ir/*.csv drc/violations.txt
HANDOFF_CHECKS   = corners parasitics slack clocks electrical sdc constrained exceptions \
                   power ir drc lvs

# $(call handoff_run,SIGNOFF_FOLDER,PACKAGE,VIEW_FILES)
handoff_run = python3 scripts/handoff.py --block $(TOP) --out $(2) --signoff $(1) \
              $(addprefix --view ,$(3)) --made port-timing=$(VIEWS)/port_timing.txt \
              $(foreach pattern,$(HANDOFF_REPORTS),--report '$(pattern)') \
              $(addprefix --check ,$(HANDOFF_CHECKS)) \
              --judged $(LAYOUT)/final.def $(LAYOUT)/final.gds $(if $(HANDOFF_PARTIAL),--partial)

.PHONY: handoff handoff-missing port-slacks

# The worst port slacks of each port group in the last whole run, for the
# integration notes beside the models' figures
port-slacks:
	python3 scripts/port_slacks.py $(SIGNOFF_RUN)

$(VIEWS)/port_timing.txt: $(VIEW_LIBERTY) scripts/port_timing.py
	python3 scripts/port_timing.py $(VIEW_LIBERTY) > $@

# HANDOFF_PARTIAL=1 accepts a run made with --only, and the manifest says so.
handoff: views $(VIEWS)/port_timing.txt
	$(call handoff_run,$(SIGNOFF_RUN),$(HANDOFF),$(HANDOFF_VIEWS))

# The package must not be written when a report or a view is missing: once
# from a copy of the run without its DRC report, once with a view that does
# not exist.
HANDOFF_MISSING  = build/handoff-missing

handoff-missing: views $(VIEWS)/port_timing.txt
	rm -rf $(HANDOFF_MISSING)
	mkdir -p $(HANDOFF_MISSING)
	cp -rs $(abspath $(SIGNOFF_RUN)) $(HANDOFF_MISSING)/signoff
	rm $(HANDOFF_MISSING)/signoff/drc/violations.txt
	! $(call handoff_run,$(HANDOFF_MISSING)/signoff,$(HANDOFF_MISSING)/package,$(HANDOFF_VIEWS)) 2> $(HANDOFF_MISSING)/report.txt
	! $(call handoff_run,$(SIGNOFF_RUN),$(HANDOFF_MISSING)/package,$(HANDOFF_VIEWS) $(VIEWS)/absent.lib) 2> $(HANDOFF_MISSING)/view.txt
	cat $(HANDOFF_MISSING)/report.txt $(HANDOFF_MISSING)/view.txt
	grep -q 'no sign-off report matches drc/violations.txt' $(HANDOFF_MISSING)/report.txt
	grep -q 'view $(VIEWS)/absent.lib is missing' $(HANDOFF_MISSING)/view.txt
	test ! -e $(HANDOFF_MISSING)/package

# ----------------------------------------------------------------------------
# Drop map over bump origins
# ----------------------------------------------------------------------------

# The drop of a whole run over every VDD bump origin of one pitch, from the
# same script copies as drop-estimate. In x the origins fall into bands taken
# from the straps of the run's DEF, and one solve of a rail stands for its
# whole band. Each band that holds no other band's straps is solved on a y
# grid refined until neighbours differ by less than 0.1 point. The bands
# within 0.3 point of the worst are then solved either side of every origin
# at which a source square gains or loses a V8 array, and refined again. The
# figures are diagnostic estimates and never take the place of sign-off's
# check. MAP_FLAGS passes other options (--bands, --list, --step,
# --threshold, --window, --node-pitch, --limit, --margin, --reuse).
MAP_JOBS  ?= 4
MAP_FLAGS ?=
MAP_WORK  ?= build/drop_map/$(DROP_POWER)
MAP_BAD    = build/drop_map/bad
MAP_BAD_LAYOUT = build/drop_map/bad_layout
MAP_BAD_BARS   = build/drop_map/bad_bars

.PHONY: drop-map drop-map-bad drop-map-bad-layout drop-map-bad-bars
drop-map:
	python3 scripts/drop_map.py --ir $(DROP_IR) --work $(MAP_WORK) --macro-power $(DROP_POWER) \
	    --jobs $(MAP_JOBS) $(MAP_FLAGS)

# A copy of the run whose VSS script has lost its source list must fail the
# whole map before any solver runs, and leave no map behind.
drop-map-bad:
	rm -rf $(MAP_BAD)
	mkdir -p $(MAP_BAD)/run/ir
	ln -s $(abspath $(DROP_IR)/..)/layout $(MAP_BAD)/run/layout
	ln -s $(abspath $(DROP_IR)/..)/power $(MAP_BAD)/run/power
	cp $(DROP_IR)/VDD.tcl $(MAP_BAD)/run/ir/VDD.tcl
	grep -v '^set ::so::sources ' $(DROP_IR)/VSS.tcl > $(MAP_BAD)/run/ir/VSS.tcl
	! python3 scripts/drop_map.py --ir $(MAP_BAD)/run/ir --work $(MAP_BAD)/work --jobs $(MAP_JOBS) \
	    2> $(MAP_BAD)/error.txt
	cat $(MAP_BAD)/error.txt
	grep -q 'drop-map: FAIL origin .*VSS: .*expected one line that sets ::so::sources, found 0' $(MAP_BAD)/error.txt
	test ! -e $(MAP_BAD)/work/map.csv
	test -z "$$(find $(MAP_BAD)/work -name '*.log')"

# A copy of the run whose DEF has lost the M9 straps of VSS must fail the
# whole map before any solver runs, rather than map VSS with no bands.
drop-map-bad-layout:
	rm -rf $(MAP_BAD_LAYOUT)
	mkdir -p $(MAP_BAD_LAYOUT)/run/layout
	ln -s $(abspath $(DROP_IR)) $(MAP_BAD_LAYOUT)/run/ir
	ln -s $(abspath $(DROP_IR)/..)/power $(MAP_BAD_LAYOUT)/run/power
	ln -s $(abspath $(DROP_IR)/..)/layout/final.odb $(MAP_BAD_LAYOUT)/run/layout/final.odb
	awk '/^ *- /{net = $$2} !(net == "VSS" && / M9 / && /STRIPE/)' $(DROP_IR)/../layout/final.def \
	    > $(MAP_BAD_LAYOUT)/run/layout/final.def
	! python3 scripts/drop_map.py --ir $(MAP_BAD_LAYOUT)/run/ir --work $(MAP_BAD_LAYOUT)/work --jobs $(MAP_JOBS) \
	    2> $(MAP_BAD_LAYOUT)/error.txt
	cat $(MAP_BAD_LAYOUT)/error.txt
	grep -q 'drop-map: FAIL inputs: .*final.def: no M9 stripes of VSS' $(MAP_BAD_LAYOUT)/error.txt
	test ! -e $(MAP_BAD_LAYOUT)/work/map.csv
	test -z "$$(find $(MAP_BAD_LAYOUT)/work -name '*.log')"

# A copy of the run whose DEF has lost the M8 straps of VSS must fail the
# whole map before any solver runs, rather than map VSS with no V8 links.
drop-map-bad-bars:
	rm -rf $(MAP_BAD_BARS)
	mkdir -p $(MAP_BAD_BARS)/run/layout
	ln -s $(abspath $(DROP_IR)) $(MAP_BAD_BARS)/run/ir
	ln -s $(abspath $(DROP_IR)/..)/power $(MAP_BAD_BARS)/run/power
	ln -s $(abspath $(DROP_IR)/..)/layout/final.odb $(MAP_BAD_BARS)/run/layout/final.odb
	awk '/^ *- /{net = $$2} !(net == "VSS" && / M8 [1-9]/ && /STRIPE/)' $(DROP_IR)/../layout/final.def \
	    > $(MAP_BAD_BARS)/run/layout/final.def
	! python3 scripts/drop_map.py --ir $(MAP_BAD_BARS)/run/ir --work $(MAP_BAD_BARS)/work --jobs $(MAP_JOBS) \
	    2> $(MAP_BAD_BARS)/error.txt
	cat $(MAP_BAD_BARS)/error.txt
	grep -q 'drop-map: FAIL inputs: .*final.def: no M8 stripes of VSS' $(MAP_BAD_BARS)/error.txt
	test ! -e $(MAP_BAD_BARS)/work/map.csv
	test -z "$$(find $(MAP_BAD_BARS)/work -name '*.log')"

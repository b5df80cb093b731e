# ----------------------------------------------------------------------------
# checks.mk
# Project checks on the RTL, netlists and layout
# ----------------------------------------------------------------------------

include tools/simulate.mk

OWN          := build/own-checks
OWN_TIMEOUT  := 600

# The final netlist once it exists, otherwise the placed one with scan chains
OWN_NETLIST  ?= $(firstword $(wildcard $(BUILD)/final/final.v) $(BUILD)/place/place.v)

CELL_MODELS  := $(OWN)/cells/cells.v
SRAM_MODELS  := $(wildcard sim/*.sv)

OWN_CHECKS   := xprop-rtl xprop-netlist scan-shift slvt-share check-macro-clocks
OWN_BAD      := xprop-bad scan-bad cells-bad slvt-bad slvt-unreadable check-macro-clocks-bad

.PHONY: own-checks $(OWN_CHECKS) $(OWN_BAD)

# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------

# Every check runs, even after a failure, so that each leaves its summary.
own-checks:
	@mkdir -p $(OWN)
	@status=0; \
	for check in $(OWN_CHECKS) $(OWN_BAD); do \
	    rm -f $(OWN)/$$check.txt; \
	    $(MAKE) --no-print-directory $$check > $(OWN)/$$check.make.log 2>&1 || status=1; \
	done; \
	for check in $(OWN_CHECKS) $(OWN_BAD); do \
	    if [[ -s $(OWN)/$$check.txt ]]; then summary=$$(cat $(OWN)/$$check.txt); \
	    else summary="FAIL no summary, see $(OWN)/$$check.make.log"; status=1; fi; \
	    printf '%-16s %s\n' $$check "$$summary"; \
	done; \
	exit $$status

# The verdict of a check from its exit status and log.
# $(call own_record,PREFIX,LOG,NAME[,REASON])
own_record = python3 scripts/own_result.py --prefix $(1) --status $$status --log $(2) \
             --summary $(OWN)/$(3).txt $(if $(4),--expect-fail '$(4)')

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so each threshold in use gets a renamed copy.
$(CELL_MODELS): scripts/cell_models.py flow/config.mk
	mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --flavours $(VT_TAGS) --out $@

# $(call cell_cover,NETLIST,LOG)
cell_cover = python3 scripts/cell_models.py --netlist $(1) --models $(CELL_MODELS) $(SRAM_MODELS) > $(2) 2>&1

cells-bad: $(CELL_MODELS)
	rm -f $(OWN)/$@.txt
	mkdir -p $(OWN)/$@
	status=0; $(call cell_cover,tests/cases/cells_missing.v,$(OWN)/$@/cells.log) || status=$$?; \
	$(call own_record,cells,$(OWN)/$@/cells.log,$@,have no model)

# ----------------------------------------------------------------------------
# Unknown start
# ----------------------------------------------------------------------------

XPROP_CYCLES := 6000

xprop-rtl: $(CELL_MODELS)
	rm -f $(OWN)/$@.txt
	mkdir -p $(OWN)/$@
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tests/xprop_tb.sv > $(OWN)/$@/files.f
	status=0; \
	timeout $(OWN_TIMEOUT) $(call sim_bench,xprop_tb,$(OWN)/$@/files.f,QUEUE_DEPTH=$(QUEUE_DEPTH),+cycles=$(XPROP_CYCLES)) \
	    > $(OWN)/$@/sim.log 2>&1 || status=$$?; \
	$(call own_record,xprop,$(OWN)/$@/sim.log,$@)

# $(call xprop_netlist,NAME,NETLIST[,REASON])
define xprop_netlist
	rm -f $(OWN)/$(1).txt
	mkdir -p $(OWN)/$(1)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/xprop_tb.sv > $(OWN)/$(1)/files.f
	status=0; \
	{ $(call cell_cover,$(2),$(OWN)/$(1)/sim.log) && \
	  timeout $(OWN_TIMEOUT) $(call sim_netlist,xprop_tb,$(OWN)/$(1)/files.f,,+cycles=$(XPROP_CYCLES)) \
	      >> $(OWN)/$(1)/sim.log 2>&1; } || status=$$?; \
	$(call own_record,xprop,$(OWN)/$(1)/sim.log,$(1),$(3))
endef

xprop-netlist: $(CELL_MODELS)
	$(call xprop_netlist,$@,$(OWN_NETLIST))

# The driver of req_ready loses its input, so req_ready is unknown.
xprop-bad: $(CELL_MODELS)
	mkdir -p $(OWN)/$@
	python3 scripts/netlist_fault.py tests/cases/xprop_open_ready.fault $(OWN_NETLIST) $(OWN)/$@/netlist.v
	$(call xprop_netlist,$@,$(OWN)/$@/netlist.v,req_ready has 1 unknown)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(call scan_shift,NAME,NETLIST[,REASON])
define scan_shift
	rm -f $(OWN)/$(1).txt
	mkdir -p $(OWN)/$(1)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan_tb.sv > $(OWN)/$(1)/files.f
	status=0; \
	{ $(call cell_cover,$(2),$(OWN)/$(1)/sim.log) && \
	  flops=$$(grep -cE '^\s*SDF\w+ ' $(2)) && \
	  timeout $(OWN_TIMEOUT) $(call sim_netlist,scan_tb,$(OWN)/$(1)/files.f,,+scan_flops=$$flops) \
	      >> $(OWN)/$(1)/sim.log 2>&1; } || status=$$?; \
	$(call own_record,scan,$(OWN)/$(1)/sim.log,$(1),$(3))
endef

scan-shift: $(CELL_MODELS)
	$(call scan_shift,$@,$(OWN_NETLIST))

# One flop's scan input is left open, which cuts its chain.
scan-bad: $(CELL_MODELS)
	mkdir -p $(OWN)/$@
	python3 scripts/netlist_fault.py tests/cases/scan_cut_chain.fault $(OWN_NETLIST) $(OWN)/$@/netlist.v
	$(call scan_shift,$@,$(OWN)/$@/netlist.v,^scan: chain [0-9]+: scan_out)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

SLVT_LIMIT := 32

# $(call slvt_share,NAME,NETLIST[,REASON])
define slvt_share
	rm -f $(OWN)/$(1).txt
	mkdir -p $(OWN)/$(1)
	status=0; python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(2) > $(OWN)/$(1)/slvt.log 2>&1 || status=$$?; \
	$(call own_record,slvt,$(OWN)/$(1)/slvt.log,$(1),$(3))
endef

slvt-share:
	$(call slvt_share,$@,$(OWN_NETLIST))

slvt-bad:
	$(call slvt_share,$@,tests/cases/slvt_over.v,SLVT [0-9.]+% of)

slvt-unreadable:
	$(call slvt_share,$@,tests/cases/slvt_unreadable.v,unreadable statements)

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# $(call macro_clocks,NAME,DEF[,REASON])
define macro_clocks
	rm -f $(OWN)/$(1).txt
	mkdir -p $(OWN)/$(1)
	status=0; python3 scripts/check_macro_clocks.py $(2) --lef $(SC_LEF) $(MACRO_LEF) \
	    > $(OWN)/$(1)/clocks.log 2>&1 || status=$$?; \
	$(call own_record,'macro clocks',$(OWN)/$(1)/clocks.log,$(1),$(3))
endef

check-macro-clocks:
	$(call macro_clocks,$@,$(LAYOUT)/final.def)

# The write gate of ingress bank 2 also drives the read clock pin of its bank.
check-macro-clocks-bad:
	mkdir -p $(OWN)/$@
	sed 's/( g_ingress\\\[2\\\]\.u_ram\.u_write_gate\.u_icg GCLK )/& ( g_ingress\\[2\\].u_ram.u_ram rclk )/' \
	    $(LAYOUT)/final.def > $(OWN)/$@/final.def
	$(call macro_clocks,$@,$(OWN)/$@/final.def,gate g_ingress\[2\]\.u_ram\.u_write_gate\.u_icg drives 2 pins)

# ----------------------------------------------------------------------------
# Bench at other queue depths
# ----------------------------------------------------------------------------

# Sign-off runs the bench at the default queue depth alone. Here each run of
# the bench, in design.json and as an extra bench of the sign-off
# configuration, is repeated at every depth of DEPTHS, in a folder
# of its own, DEPTHS_JOBS at a time. A run passes only on BENCH PASS with no
# failure line, a zero exit, no time-out and the depth it was asked for.
DEPTHS         ?= 2 4
DEPTHS_DIR     ?= build/bench_depths
DEPTHS_RTL_DIR ?= rtl
DEPTHS_RTL     ?= $(patsubst rtl/%,$(DEPTHS_RTL_DIR)/%,$(RTL_FILES))
DEPTHS_BENCH   ?= tb/$(TOP)_tb.sv
DEPTHS_JOBS    ?= 4
DEPTHS_BAD      = build/bench_depths_bad

BENCH_RUNS      = python3 scripts/bench_runs.py --config signoff/$(TOP).toml
BENCH_COUNT     = $(shell $(BENCH_RUNS) | wc -l)
DEPTH_RUNS      = $(foreach depth,$(DEPTHS),$(foreach run,$(shell seq -w $(BENCH_COUNT)),depth$(depth)_run$(run)))

run_depth  = $(patsubst depth%,%,$(firstword $(subst _, ,$(1))))
run_number = $(patsubst run%,%,$(lastword $(subst _, ,$(1))))

.PHONY: bench-depths bench-depths-bad

# The bench passes the depth to the design only where it checks for the
# define, and otherwise builds the default. A module bound into it prints the
# depth that the intake was built with, so that such a run cannot pass.
bench-depths: $(CELL_MODELS)
	rm -rf $(DEPTHS_DIR)
	mkdir -p $(DEPTHS_DIR)
	printf '%s\n' 'module depth_report;' \
	    '  initial $$display("QUEUE_DEPTH %0d", $(TOP)_tb.dut.u_intake.QUEUE_DEPTH);' 'endmodule' \
	    'bind $(TOP)_tb depth_report u_depth_report ();' > $(DEPTHS_DIR)/depth_report.sv
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(DEPTHS_RTL) $(DEPTHS_BENCH) $(DEPTHS_DIR)/depth_report.sv \
	    > $(DEPTHS_DIR)/files.f
	$(BENCH_RUNS) > $(DEPTHS_DIR)/plusargs.txt
	test "$(BENCH_COUNT)" -gt 0
	test $$(wc -l < $(DEPTHS_DIR)/plusargs.txt) -eq $(BENCH_COUNT)
	$(MAKE) --no-print-directory -k -j $(DEPTHS_JOBS) $(DEPTH_RUNS:%=$(DEPTHS_DIR)/%/sim.log) || true
	for run in $(DEPTH_RUNS); do \
	    log=$(DEPTHS_DIR)/$$run/sim.log; \
	    depth=$${run%%_*}; \
	    plusargs=$$(sed -n $${run##*_run}p $(DEPTHS_DIR)/plusargs.txt); \
	    status=$$(cat $(DEPTHS_DIR)/$$run/status 2> /dev/null || echo none); \
	    failure=$$(grep -m1 'BENCH FAIL' $$log 2> /dev/null || true); \
	    verdict=FAIL; \
	    if [[ ! -s $$log ]]; then reason=': no log'; \
	    elif [[ $$status == 124 ]]; then reason=': timed out after $(OWN_TIMEOUT) s'; \
	    elif [[ -n $$failure ]]; then reason=": $$failure"; \
	    elif [[ $$status != 0 ]]; then reason=": simulator exit $$status"; \
	    elif ! grep -qx "QUEUE_DEPTH $${depth#depth}" $$log; then reason=": not built at QUEUE_DEPTH $${depth#depth}"; \
	    elif ! grep -q '^BENCH PASS' $$log; then reason=': no BENCH PASS'; \
	    else verdict=PASS; reason=; fi; \
	    printf '%-14s %s  %s%s\n' $$run $$verdict "$$plusargs" "$$reason"; \
	done | tee $(DEPTHS_DIR)/summary.txt
	test $$(grep -c '^depth[0-9]*_run[0-9]* *PASS  ' $(DEPTHS_DIR)/summary.txt) -eq $(words $(DEPTH_RUNS))

# A run records its exit status and never stops the others.
$(DEPTHS_DIR)/%/sim.log:
	mkdir -p $(@D)
	status=0; \
	timeout $(OWN_TIMEOUT) $(call sim_bench,$(TOP)_tb,$(DEPTHS_DIR)/files.f,QUEUE_DEPTH=$(call run_depth,$*),$$(sed -n $(call run_number,$*)p $(DEPTHS_DIR)/plusargs.txt)) \
	    > $@ 2>&1 || status=$$?; \
	echo $$status > $(@D)/status

# The queue head read gets back the release guard, which never passes at a
# depth that is a power of two. The runs at depth 2 must then end in the
# bench's own failure lines, and nothing else may fail them.
bench-depths-bad: $(CELL_MODELS)
	rm -rf $(DEPTHS_BAD)
	mkdir -p $(DEPTHS_BAD)
	sed -e "s/^\( *assign head_word\[x\] *= \).*/\1(head < POINTER_WIDTH'(QUEUE_DEPTH)) ? store[head] : '0;/" \
	    rtl/sch_intake.sv > $(DEPTHS_BAD)/sch_intake.sv
	test $$(diff rtl/sch_intake.sv $(DEPTHS_BAD)/sch_intake.sv | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory bench-depths DEPTHS=2 DEPTHS_DIR=$(DEPTHS_BAD)/runs \
	    DEPTHS_RTL="$(patsubst rtl/sch_intake.sv,$(DEPTHS_BAD)/sch_intake.sv,$(RTL_FILES))" > $(DEPTHS_BAD)/make.log 2>&1
	cat $(DEPTHS_BAD)/runs/summary.txt
	test $$(grep -c ' FAIL  .*: BENCH FAIL ' $(DEPTHS_BAD)/runs/summary.txt) -gt 0
	test $$(grep -cE ' (PASS  |FAIL  .*: BENCH FAIL )' $(DEPTHS_BAD)/runs/summary.txt) -eq $(BENCH_COUNT)

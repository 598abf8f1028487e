# Simulator commands for the project's own testbench runs, included by the
# main Makefile after it sets BUILD.

SIMULATOR := poppy
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := sar_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 0.941
BENCH_RUNS := xcheck registers traffic_changes late_and_wait first_cell rates \
  port_disable markers congestion delay_step resets workload rate_mix size_mix queue_hold \
  sram_bunch late_count pool_read pool_drop

# Every run but the workload takes a faster pclk, since its APB writes
# dominate; the workload enables its ports at the real period and then
# moves to the faster one itself
BENCH_PCLK_NS := 1.25
bench_args = $(if $(filter workload,$(1)),,+pclk_ns=$(BENCH_PCLK_NS))

# The RTL list is the one the sign-off configuration uses
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sar_top.json"))["files"]))')
BENCH_MODELS = $(wildcard tb/models/*.sv)

$(BENCH_DIR)/files.f: designs/sar_top.json tb/files.f $(BENCH_MODELS)
	@mkdir -p $(@D)
	@for f in $(BENCH_RTL) $(BENCH_MODELS) $$(cat tb/files.f); do echo $(CURDIR)/$$f; done > $@

# $(call simulate,RUN): one run; it passes when its last line is BENCH PASS
define simulate
	$(SIMULATOR) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --timescale 1ns/1ps +incdir+$(CURDIR)/tb +test=$(1) $(call bench_args,$(1)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/$(1).log 2>&1; \
	tail -1 $(BENCH_DIR)/$(1).log | grep -qx 'BENCH PASS' \
	  || { grep -E 'ERROR|Error' $(BENCH_DIR)/$(1).log | head -20; tail -3 $(BENCH_DIR)/$(1).log; exit 1; }
endef

.PHONY: bench-sim xcheck $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/files.f
	$(call simulate,$*)

bench-sim: $(addprefix bench-,$(BENCH_RUNS))

# Listed miss: a run that fails on the present RTL, outside bench-sim and
# sign-off's bench
BENCH_MISSES := late_words

.PHONY: $(addprefix bench-,$(BENCH_MISSES))

$(addprefix bench-,$(BENCH_MISSES)): bench-%: $(BENCH_DIR)/files.f
	$(call simulate,$*)

# No control output of sar_top is unknown after reset
xcheck: bench-xcheck

# RESET SYNCHRONIZER BENCH
# Runs from a random start state of the synchronizer's flops and from an
# unknown one. Each faulty copy must fail on the check that the fault script
# names for it, from both starts.
RESET_SYNC_DIR := $(BUILD)/reset_sync
RESET_SYNC_SEED ?= 1
RESET_SYNC_RTL := rtl/common/sar_reset_sync.sv
RESET_SYNC_BENCH := tb/models/AND2x2_ASAP7_75t_R.sv tb/reset_sync_tb.sv
RESET_SYNC_RANDOM := --two-state=random:$(RESET_SYNC_SEED) --two-state-module sar_reset_sync

# $(call reset_sync_simulate,RTL,START OPTIONS,LOG)
define reset_sync_simulate
	$(SIMULATOR) sim $(1) $(RESET_SYNC_BENCH) --top reset_sync_tb --seed $(RESET_SYNC_SEED) \
	  --timescale 1ns/1ps --threads 1 $(2) > $(3) 2>&1
endef

# $(call reset_sync_pass,LOG): the run passes when its last line is BENCH PASS
define reset_sync_pass
	tail -1 $(1) | grep -qx 'BENCH PASS' \
	  || { grep -E '^ASSERT|^check|rror' $(1) | head -20; tail -2 $(1); exit 1; }
endef

.PHONY: bench-reset-sync bench-reset-sync-faults

bench-reset-sync:
	@mkdir -p $(RESET_SYNC_DIR)
	@$(call reset_sync_simulate,$(RESET_SYNC_RTL),$(RESET_SYNC_RANDOM),$(RESET_SYNC_DIR)/random.log); \
	$(call reset_sync_pass,$(RESET_SYNC_DIR)/random.log)
	@$(call reset_sync_simulate,$(RESET_SYNC_RTL),,$(RESET_SYNC_DIR)/unknown.log); \
	$(call reset_sync_pass,$(RESET_SYNC_DIR)/unknown.log)
	@echo "reset synchronizer bench: random and unknown starts pass"

bench-reset-sync-faults:
	@rm -rf $(RESET_SYNC_DIR)/faults
	@mkdir -p $(RESET_SYNC_DIR)/faults
	@bash tb/reset_sync_faults.sh $(RESET_SYNC_RTL) $(RESET_SYNC_DIR)/faults > $(RESET_SYNC_DIR)/faults/list
	@while read name check; do \
	  for start in random unknown; do \
	    log=$(RESET_SYNC_DIR)/faults/$$name.$$start.log; \
	    if [ $$start = random ]; then options="$(RESET_SYNC_RANDOM)"; else options=""; fi; \
	    $(call reset_sync_simulate,$(RESET_SYNC_DIR)/faults/$$name.sv,$$options,$$log); status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && grep -q "^check ($$check) failed" $$log; then \
	      echo "$$name, $$start start: $$(grep "^check ($$check)" $$log), first $$(grep -m1 "^ASSERT ($$check)" $$log)"; \
	    else \
	      echo "$$name, $$start start: check ($$check) did not fail (exit $$status)"; tail -3 $$log; exit 1; \
	    fi; \
	  done; \
	done < $(RESET_SYNC_DIR)/faults/list

# INTERFACE FIGURES
# The latency figures of the interface, measured beside the bench's runs (the
# workload and registers runs at the real pclk period) and,
# for the rx reset, on the ingress FIFO alone at 300 random phases
FIGURE_RUNS := workload delay_step congestion rates registers
FIGURE_DIR := $(BUILD)/figures

.PHONY: interface-figures
interface-figures: $(BENCH_DIR)/files.f
	@mkdir -p $(FIGURE_DIR)
	@for run in $(FIGURE_RUNS); do \
	  $(SIMULATOR) sim -f $(BENCH_DIR)/files.f tb/figures/interface_figures.sv --top $(BENCH_TOP) --top interface_figures \
	    --seed $(BENCH_SEED) --timescale 1ns/1ps --threads 2 +incdir+$(CURDIR)/tb +test=$$run \
	    $$(if [ $$run = workload ] || [ $$run = registers ]; then :; else echo +pclk_ns=$(BENCH_PCLK_NS); fi) \
	    +period_ns=$(BENCH_PERIOD_NS) > $(FIGURE_DIR)/$$run.log 2>&1; \
	  grep -qx 'BENCH PASS' $(FIGURE_DIR)/$$run.log || { tail -3 $(FIGURE_DIR)/$$run.log; exit 1; }; \
	  grep FIGURE $(FIGURE_DIR)/$$run.log | sed "s/^/$$run: /"; \
	done
	@$(SIMULATOR) sim rtl/common/sar_pkg.sv rtl/common/sar_reset_sync.sv rtl/common/sar_sync.sv \
	  rtl/common/sar_clock_gate.sv $(BENCH_MODELS) rtl/port/ingress_cdc.sv tb/figures/ingress_reset_tb.sv \
	  --top ingress_reset_tb --seed $(BENCH_SEED) --timescale 1ns/1ps --threads 1 > $(FIGURE_DIR)/ingress_reset.log 2>&1
	@grep FIGURE $(FIGURE_DIR)/ingress_reset.log || { tail -3 $(FIGURE_DIR)/ingress_reset.log; exit 1; }

# Simulator commands for the project's own testbench runs, included by the
# main Makefile after it sets BUILD.

SIMULATOR := poppy
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := sar_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 0.941
BENCH_RUNS := xcheck registers traffic_changes late_and_wait first_cell rates \
  port_disable markers congestion delay_step resets workload

# Every run but the workload takes a faster pclk, since its APB writes
# dominate; the workload keeps the real period of every clock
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

# No control output of sar_top is unknown after reset
xcheck: bench-xcheck

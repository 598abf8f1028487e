# DESIGN METRICS
# Each script is a target of its own, so that make -k runs them all.

# Stages whose DEF each group reads
METRICS_STAGE ?= 3_place
CLOCK_STAGE ?= 4_cts
FLAT_STAGE ?= 6_final

# $(call metrics_check,LEVEL,SCRIPT,DEF,LOG,SETTINGS)
define metrics_check
	@mkdir -p $(BUILD)/$(1)/logs
	@$(call level_env,$(1)) METRICS_DEF=$(3) $(5) \
	  $(LAYOUT_TOOL) -exit $(CURDIR)/checks/$(2).tcl > $(4) 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(4); exit 1; }
	@grep -E '^(PASS|FAIL)' $(4)
endef

level_of = $(if $(filter port,$(1)),sar_port,sar_top)

.PHONY: metrics-port metrics-top metrics-clock-port metrics-clock-top flat-timing

# CELLS AND OUTLINE
# The top's whole-design figures add four copies of the partition's counts,
# so the partition is counted first.
metrics-port: metrics-cells-port metrics-outline-port
metrics-top: metrics-cells-top metrics-outline-top
metrics-cells-top: metrics-cells-port

metrics-cells-%: $(BUILD)/$$(call level_of,$$*)/$(METRICS_STAGE).def FORCE
	$(call metrics_check,$(call level_of,$*),cell_metrics,$<,$(BUILD)/$(call level_of,$*)/logs/metrics_cells.log)

metrics-outline-%: $(BUILD)/$$(call level_of,$$*)/$(METRICS_STAGE).def FORCE
	$(call metrics_check,$(call level_of,$*),outline_metrics,$<,$(BUILD)/$(call level_of,$*)/logs/metrics_outline.log)

# CLOCKS
# Insertion, skew and enable setup at the slow corner, enable hold at both.
# A routed stage is timed on its extraction.
metrics-clock-port: metrics-clock-port-slow metrics-clock-port-fast
metrics-clock-top: metrics-clock-top-slow metrics-clock-top-fast

metrics-clock-port-%: $(BUILD)/sar_port/$(CLOCK_STAGE).def FORCE
	$(call metrics_check,sar_port,clock_metrics,$<,$(BUILD)/sar_port/logs/metrics_clock_$*.log,\
	  METRICS_CORNER=$* METRICS_SPEF=$(wildcard $(BUILD)/sar_port/$(CLOCK_STAGE).spef))

metrics-clock-top-%: $(BUILD)/sar_top/$(CLOCK_STAGE).def FORCE
	$(call metrics_check,sar_top,clock_metrics,$<,$(BUILD)/sar_top/logs/metrics_clock_$*.log,\
	  METRICS_CORNER=$* METRICS_SPEF=$(wildcard $(BUILD)/sar_top/$(CLOCK_STAGE).spef))

# FLAT TIMING
# The top netlist with four copies of the partition netlist, each level with
# its own parasitics, in both modes at both corners
flat-timing: flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

FLAT_INPUTS = $(foreach level,sar_top sar_port,$(BUILD)/$(level)/$(FLAT_STAGE).v $(BUILD)/$(level)/$(FLAT_STAGE).spef)
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))
FLAT_SETTINGS = FLAT_TOP_NETLIST=$(BUILD)/sar_top/$(FLAT_STAGE).v FLAT_TOP_SPEF=$(BUILD)/sar_top/$(FLAT_STAGE).spef \
  FLAT_PARTITION_NETLIST=$(BUILD)/sar_port/$(FLAT_STAGE).v FLAT_PARTITION_SPEF=$(BUILD)/sar_port/$(FLAT_STAGE).spef \
  SDC_FILE=$(CURDIR)/constraints/sar_top.$(flat_mode).sdc METRICS_MODE=$(flat_mode) METRICS_CORNER=$(flat_corner)

flat-timing-%: $$(FLAT_INPUTS) FORCE
	$(call metrics_check,sar_top,flat_timing,,$(BUILD)/sar_top/logs/flat_timing_$(flat_mode)_$(flat_corner).log,$(FLAT_SETTINGS))

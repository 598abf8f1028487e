# Commands of the tools that build the layout: gatesyn for synthesis, laypnr
# for floorplan, placement and routing, eqcheck for equivalence. The main
# Makefile names only the variables and macros below.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Version lines go into every stage's hash, so a new tool redoes the stage
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1; \
                         $(LAYOUT_TOOL) -version 2>&1 | head -1)

# $(call synthesize,LEVEL,LOG)
define synthesize
	$(SYNTHESIS_TOOL) $(CURDIR)/tools/synth.tcl > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@grep -E '^(Note: \[FLOW-040\]|Warning)' $(2) || true
endef

# $(call layout_stage,SCRIPT,LOG)
define layout_stage
	$(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
	  || { grep -E 'ERROR|Error' $(2) | tail -20; tail -20 $(2); exit 1; }
endef

# EQUIVALENCE
# The reference is the RTL as gatesyn reads it, where the scan outputs are
# tied low. The placed netlist is proved against it with scan_en held low,
# its chain outputs tied low in a copy, and the synthesis stages as hints.
# Inputs must lie one folder below the folder the job runs in, and no path
# may pass a symbolic link.
# $(call equivalence,LEVEL,FOLDER,NETLIST,CLOCKS,LOG,RESETS)
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.found $(RTL_$(1)) \
	  > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	sed -e "s/\.Y(scan_out\[\([0-9]*\)\]));/.Y());\n  assign scan_out[\1] = 1'b0;/" $(3) > $(2)/in/net.v
	cp -r $(dir $(3))synth_stages $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {$(subst @, ,$(subst $(space),$(comma) ,$(foreach reset,$(6),$(reset):@0)))}" \
	  "reset_cycles: 4" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE_TOOL) --config job.yaml >> $(5) 2>&1 \
	  || { tail -30 $(5); exit 1; }
	@tail -5 $(5)
endef

# $(call floorplan_check,LOG)
define floorplan_check
	$(LAYOUT_TOOL) -exit $(CURDIR)/checks/floorplan_check.tcl > $(1) 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(1); exit 1; }
	@grep -E '^(PASS|FAIL)' $(1)
endef

comma := ,
space := $(empty) $(empty)

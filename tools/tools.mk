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
# The reference is the RTL as gatesyn reads it, and the placed netlist is
# proved against it in mode replace with the synthesis hints, which hold its
# stages, and with the inferred clock gates taken as enables. Scan is held
# off (scan_en and test_mode low) and the chain outputs are taken off
# both sides: --remove-port on the reference, the port and its pins in a copy
# of the netlist. Where the findings name x the job takes golden_x:
# dont_care. The partition's RTL gives none, so its job stays free and pairs
# registers. eqcheck refuses a path through a symbolic link and inputs in its
# own folder, so FOLDER must be a real path and the inputs go into FOLDER/in.
# $(call equivalence,LEVEL,FOLDER,NETLIST,CLOCKS,LOG,RESETS,HELD_LOW,SCAN_OUTPUTS)
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  $(foreach port,$(8),--remove-port $(port)) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.found $(RTL_$(1)) \
	  > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	sed $(foreach port,$(8),-e '/^ *$(port),$$/d' -e '/^ *output .*\b$(port);$$/d' \
	  -e 's/\.\([A-Z][A-Z0-9]*\)($(port)\(\[[0-9]*\]\)\?)/.\1()/g') $(3) > $(2)/in/net.v
	! grep -nE '[ (]($(subst $(space),|,$(strip $(8))))(\[[0-9]+\])?[,;)]' $(2)/in/net.v \
	  || { echo "scan outputs left in $(2)/in/net.v"; exit 1; }
	cp -r $(dir $(3))synth_hints $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.found && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "constants: {$(subst @, ,$(subst $(space),$(comma) ,$(foreach port,$(7),$(port):@0)))}" \
	  "reset: {$(subst @, ,$(subst $(space),$(comma) ,$(foreach reset,$(6),$(reset):@0)))}" \
	  "reset_cycles: 4" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_BUDGET)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE_TOOL) --config job.yaml >> $(5) 2>&1 \
	  || { grep -E 'Verdict|diagnosis' $(5) | cut -c1-2000; exit 1; }
	@grep -E 'Verdict' $(5)
endef

# Wall-clock limit of one proof in seconds; the port partition takes under a minute
EQUIVALENCE_BUDGET := 900

# $(call floorplan_check,LOG)
define floorplan_check
	$(LAYOUT_TOOL) -exit $(CURDIR)/checks/floorplan_check.tcl > $(1) 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(1); exit 1; }
	@grep -E '^(PASS|FAIL)' $(1)
endef

comma := ,
space := $(empty) $(empty)

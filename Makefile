# Bitterling-SAR build: synthesis, floorplan, power grid, scan and placement
# of the port partition (sar_port) and the top (sar_top).

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD_DIR ?= build
RTL_DIR ?= rtl
BUILD := $(abspath $(BUILD_DIR))
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
export THREADS := 4
PYTHON_EXE ?= python3

include tools/tools.mk
include model/model.mk
include tools/sim.mk
include checks/scan.mk
include checks/metrics.mk

# SOURCES
PACKAGES := $(wildcard $(RTL_DIR)/*/*_pkg.sv)
RTL_COMMON := $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/common/*.sv))
RTL_sar_port := $(PACKAGES) $(RTL_COMMON) $(wildcard $(RTL_DIR)/port/*.sv)
# The top is built with the partition as a black box, declared by its RTL
RTL_sar_top := $(RTL_sar_port) $(wildcard $(RTL_DIR)/top/*.sv)

CONSTRAINTS_sar_port := $(wildcard constraints/sar_port.*.sdc)
CONSTRAINTS_sar_top := $(wildcard constraints/sar_top.*.sdc)
CLOCKS_sar_port := fab_clk rx_clk tx_clk
RESETS_sar_port := fab_rst_n rx_rst_n tx_rst_n

FLOW_COMMON := flow/common.tcl flow/settings/platform.tcl

# Slow-corner views of a level, as the flow reads them
views_of = $(shell echo 'source flow/settings/platform.tcl; source flow/settings/$(1).tcl; \
  puts [concat [cell_liberty slow] [lindex [macro_views $$macro_masters] 1]]' | tclsh)

# STAGES
# Each stage is redone when the content of its inputs changes: its stamp
# holds a hash of the previous stage's stamp, its own scripts, settings,
# constraints and sources, and the tool versions, and is rewritten only when
# that hash changes.
LAYOUT_STAGES := 2_1_floorplan 2_2_scan_replace 2_3_pdn 3_1_global_place 3_2_scan_stitch 3_place \
  4_cts 5_1_global_route 5_2_route 5_3_repair 6_final
# Stages from the clock tree on also read the level's routing settings
LATE_STAGES := 4_cts 5_1_global_route 5_2_route 5_3_repair 6_final
script_2_1_floorplan := floorplan
script_2_2_scan_replace := scan_replace
script_2_3_pdn := pdn
script_3_1_global_place := global_place
script_3_2_scan_stitch := scan_stitch
script_3_place := place
previous_2_1_floorplan := 1_synth
previous_2_2_scan_replace := 2_1_floorplan
previous_2_3_pdn := 2_2_scan_replace
previous_3_1_global_place := 2_3_pdn
previous_3_2_scan_stitch := 3_1_global_place
previous_3_place := 3_2_scan_stitch
script_4_cts := cts
script_5_1_global_route := global_route
script_5_2_route := route
script_5_3_repair := repair
script_6_final := final
previous_4_cts := 3_place
previous_5_1_global_route := 4_cts
previous_5_2_route := 5_1_global_route
previous_5_3_repair := 5_2_route
previous_6_final := 5_3_repair
# The top's tree stage builds the fab_clk trunk by script first
script_4_cts_sar_top := trunk
stage_script = $(or $(script_$(2)_$(1)),$(script_$(2)))
# Detailed routing takes more threads; each stage keeps a fixed count, so that
# its result repeats
threads_5_2_route := 8
threads_5_3_repair := 8

# $(call stamp,INPUTS,TEXT): rewrite $@ only if the hash changes. Paths in
# the build folder are hashed from its name, so that a checkout elsewhere
# with the same build folder needs no rebuild.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  $(BUILD)/|  build/|'; echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

level_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  SDC_FILE=$(CURDIR)/constraints/$(1).func.sdc \
  LIMITS_FILE=$(CURDIR)/signoff/$(1).limits.toml \
  RTL_FILES="$(abspath $(RTL_$(1)))"

define level_rules
$(BUILD)/$(1)/.1_synth.sha: FORCE
	$$(call stamp,$(RTL_$(1)) $(CONSTRAINTS_$(1)) tools/synth.tcl flow/settings/platform.tcl flow/settings/$(1).tcl /opt/signoff/sdc.tcl,$(THREADS))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/.1_synth.sha
	@mkdir -p $$(@D)/reports $$(@D)/logs
	@echo "synthesis of $(1)"
	@$(call level_env,$(1)) $$(call synthesize,$(1),$$(@D)/logs/1_synth.log)
endef

# Hardened blocks of a level, whose abstracts its floorplan reads
BLOCKS_sar_top := sar_port
block_stamps = $(if $(filter 2_1_floorplan,$(2)),$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/.abstract.sha))
block_views = $(if $(filter 2_1_floorplan,$(2)),$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).lef))

late_inputs = $(if $(filter $(LATE_STAGES),$(2)),flow/corners.tcl flow/extract_narrow.tcl flow/settings/$(1)_route.tcl)
stage_threads = $(or $(threads_$(1)),$(THREADS))

define stage_rules
$(BUILD)/$(1)/.$(2).sha: $(BUILD)/$(1)/.$(previous_$(2)).sha $(block_stamps) FORCE
	$$(call stamp,$$(filter %.sha,$$^) $(CONSTRAINTS_$(1)) flow/$(call stage_script,$(1),$(2)).tcl $(wildcard flow/$(call stage_script,$(1),$(2))_$(1).tcl) $(FLOW_COMMON) flow/settings/$(1).tcl $(late_inputs) /opt/signoff/sdc.tcl,$(call stage_threads,$(2)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/.$(2).sha | $(BUILD)/$(1)/$(if $(filter 1_synth,$(previous_$(2))),1_synth.v,$(previous_$(2)).odb) $(block_views)
	@echo "$(call stage_script,$(1),$(2)) of $(1)"
	@mkdir -p $$(@D)/reports $$(@D)/logs
	@$(call level_env,$(1)) THREADS=$(call stage_threads,$(2)) $$(call layout_stage,$(FLOW_DIR)/$(call stage_script,$(1),$(2)).tcl,$$(@D)/logs/$(2).log)
endef

# Abstract and timing model of a hardened level, for the level above
define abstract_rules
$(BUILD)/$(1)/.abstract.sha: $(BUILD)/$(1)/.6_final.sha FORCE
	$$(call stamp,$$< flow/abstract.tcl flow/corners.tcl $(FLOW_COMMON) flow/settings/$(1).tcl flow/settings/$(1)_route.tcl,$(THREADS))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/.abstract.sha | $(BUILD)/$(1)/6_final.odb
	@echo "abstract and timing models of $(1)"
	@$(call level_env,$(1)) VIEW_CORNER=fast $$(call layout_stage,$(FLOW_DIR)/abstract.tcl,$$(@D)/logs/abstract_fast.log)
	@$(call level_env,$(1)) VIEW_CORNER=typical $$(call layout_stage,$(FLOW_DIR)/abstract.tcl,$$(@D)/logs/abstract_typical.log)
	@$(call level_env,$(1)) VIEW_CORNER=slow $$(call layout_stage,$(FLOW_DIR)/abstract.tcl,$$(@D)/logs/abstract_slow.log)
endef
$(eval $(call abstract_rules,sar_port))

LEVELS := sar_port sar_top
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# GDS
# The routed DEF with the cells' layouts merged in, by KLayout with the kit's
# technology file. The memories have no layout in the kit.
GDS_LIBRARIES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs = $(shell echo 'source flow/settings/platform.tcl; source flow/settings/$(1).tcl; \
  puts [concat $$tech_lef $$cell_lefs [lindex [macro_views $$macro_masters] 0]]' | tclsh)
GDS_BLOCKS_sar_top := $(BUILD)/sar_port/6_final.gds
GDS_BLOCK_LEFS_sar_top := $(BUILD)/sar_port/sar_port.lef

define gds_rules
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/gds.py $(GDS_BLOCKS_$(1))
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_DEF=$(BUILD)/$(1)/6_final.def \
	  GDS_LEFS="$$(call gds_lefs,$(1)) $(GDS_BLOCK_LEFS_$(1))" GDS_CELLS="$(GDS_LIBRARIES) $(GDS_BLOCKS_$(1))" \
	  GDS_ALLOW_EMPTY='fake(ram|regfile).*' GDS_OUT=$$@ \
	  $$(PYTHON_EXE) flow/gds.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# TARGETS
.PHONY: synth-port floorplan-port place-port check-port equiv-port \
        synth-top floorplan-top place-top check-top flow-ci FORCE \
        cts-port route-port final-port gds-port cts-top route-top final-top gds-top

synth-port: $(BUILD)/sar_port/1_synth.v
floorplan-port: $(BUILD)/sar_port/2_3_pdn.odb
place-port: $(BUILD)/sar_port/3_place.odb
synth-top: $(BUILD)/sar_top/1_synth.v
floorplan-top: $(BUILD)/sar_top/2_3_pdn.odb
place-top: $(BUILD)/sar_top/3_place.odb
cts-port: $(BUILD)/sar_port/4_cts.odb
route-port: $(BUILD)/sar_port/5_2_route.odb
final-port: $(BUILD)/sar_port/6_final.odb
gds-port: $(BUILD)/sar_port/6_final.gds
cts-top: $(BUILD)/sar_top/4_cts.odb
route-top: $(BUILD)/sar_top/5_2_route.odb
final-top: $(BUILD)/sar_top/6_final.odb
gds-top: $(BUILD)/sar_top/6_final.gds

# The placed design against the floorplan and scan targets
check-%: LEVEL = $(if $(filter port,$*),sar_port,sar_top)
check-port check-top: check-%: place-%
	@mkdir -p $(BUILD)/$(LEVEL)/logs
	@$(call level_env,$(LEVEL)) CHECK_DEF=$(BUILD)/$(LEVEL)/3_place.def \
	  $(call floorplan_check,$(BUILD)/$(LEVEL)/logs/floorplan_check.log)

# The placed netlist against the RTL
equiv-port: EQUIVALENCE_LIBS = $(call views_of,sar_port)
equiv-port: place-port
	$(call equivalence,sar_port,$(realpath $(BUILD))/sar_port/equivalence,$(BUILD)/sar_port/3_place.v,$(CLOCKS_sar_port),$(BUILD)/sar_port/logs/equivalence.log,$(RESETS_sar_port),scan_en test_mode,scan_out)

flow-ci: place-port check-port

# PICTURES
# The placed layout of each level, drawn by OpenROAD, for runs/ and the README
picture-port: place-port
	cd $(BUILD) && FLOW_DIR=$(FLOW_DIR) DESIGN_NAME=sar_port BLOCK_LEFS= \
	  PICTURE_DEF=$(BUILD)/sar_port/3_place.def PICTURE_PNG=$(CURDIR)/runs/sar_port_placed.png \
	  PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl \
	  > $(BUILD)/sar_port/logs/picture.log 2>&1

picture-top: place-top
	cd $(BUILD) && FLOW_DIR=$(FLOW_DIR) DESIGN_NAME=sar_top BLOCK_LEFS=$(BUILD)/sar_port/sar_port.lef \
	  PICTURE_DEF=$(BUILD)/sar_top/3_place.def PICTURE_PNG=$(CURDIR)/runs/sar_top_placed.png \
	  PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl \
	  > $(BUILD)/sar_top/logs/picture.log 2>&1

# The routed layout of each level, signal wires without the supply grid
picture-port-routed: final-port
	cd $(BUILD) && FLOW_DIR=$(FLOW_DIR) DESIGN_NAME=sar_port BLOCK_LEFS= PICTURE_ROUTED=1 \
	  PICTURE_DEF=$(BUILD)/sar_port/6_final.def PICTURE_PNG=$(CURDIR)/runs/sar_port_routed.png \
	  PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl \
	  > $(BUILD)/sar_port/logs/picture_routed.log 2>&1

picture-top-routed: final-top
	cd $(BUILD) && FLOW_DIR=$(FLOW_DIR) DESIGN_NAME=sar_top BLOCK_LEFS=$(BUILD)/sar_port/sar_port.lef PICTURE_ROUTED=1 \
	  PICTURE_DEF=$(BUILD)/sar_top/6_final.def PICTURE_PNG=$(CURDIR)/runs/sar_top_routed.png \
	  PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl \
	  > $(BUILD)/sar_top/logs/picture_routed.log 2>&1

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off judges the RTL and bench, the early
# constraints of both levels, and the partition through global placement with
# its floorplan and scan check, then the placed netlist is proved equal to the
# RTL.
SIGNOFF := signoff
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: check check-rtl check-early
check: check-rtl bench-reset-sync bench-reset-sync-faults flow-ci check-early equiv-port

check-rtl:
	$(SIGNOFF) run signoff/sar_port.toml --only lock,design --out $(SIGNOFF_OUT)/sar_port.rtl
	$(SIGNOFF) run signoff/sar_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/sar_top.rtl

check-early: place-port synth-top
	$(SIGNOFF) run signoff/sar_port.toml --early $(BUILD)/sar_port/3_place.def --out $(SIGNOFF_OUT)/sar_port.early
	$(SIGNOFF) run signoff/sar_top.toml --early $(BUILD)/sar_top/1_synth.v --out $(SIGNOFF_OUT)/sar_top.early

# SIGN-OFF
# Both levels from a clean checkout to GDS, the whole sign-off of each, and
# the project's own checks on the routed layouts. The partition's sign-off
# runs beside the top's layout, which reads only the partition's abstract;
# the top's sign-off waits for both, since its level check reads the
# partition's report. Every step runs even when an earlier one fails, and the
# target fails if any did.
OWN_CHECKS := metrics-port metrics-top metrics-clock-port metrics-clock-top flat-timing \
  scan-shift-top xcheck

.PHONY: signoff signoff-port signoff-top signoff-port-run signoff-top-run own-checks
signoff:
	@status=0; \
	$(MAKE) gds-port $(BUILD)/sar_port/sar_port.lef || status=1; \
	$(MAKE) signoff-port-run > $(BUILD)/signoff-port.log 2>&1 & port_run=$$!; \
	$(MAKE) gds-top || status=1; \
	wait $$port_run || status=1; \
	tail -40 $(BUILD)/signoff-port.log; \
	$(MAKE) signoff-top-run || status=1; \
	$(MAKE) -k own-checks METRICS_STAGE=6_final CLOCK_STAGE=6_final SCAN_STAGE=6_final || status=1; \
	exit $$status

signoff-port: gds-port
	$(MAKE) signoff-port-run

signoff-top: gds-top $(BUILD)/sar_port/sar_port.lef
	$(MAKE) signoff-top-run

# The runs alone, on the layouts as they stand
signoff-port-run:
	$(SIGNOFF) run signoff/sar_port.toml --out $(SIGNOFF_OUT)/sar_port.whole -j 6 --record

signoff-top-run:
	$(SIGNOFF) run signoff/sar_top.toml --out $(SIGNOFF_OUT)/sar_top.whole -j 8 --record

own-checks: $(OWN_CHECKS)

# The top's bump sites for sign-off's IR analysis, printed as the [power]
# sources of signoff/sar_top.toml
.PHONY: bump-sources
bump-sources: final-top
	python3 checks/bump_sources.py $(BUILD)/sar_top/6_final.def

# HAND-OFF VIEWS
# What chip integration takes from both levels: the GDS, the top's with the
# partitions merged in, the abstracts, the SS, TT and FF timing models of the
# functional and shift modes, the routed netlists, the extracted parasitics of
# each corner, the constraints of both modes at each corner, the pin orders
# and a manifest.
HANDOFF := $(BUILD)/handoff
HANDOFF_TAGS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 3                   # view writers and checks; no stamp hashes it
tag_of = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
# $(call model_file,LEVEL,MODE,TAG)
model_file = $(1)$(if $(filter shift,$(2)),_shift)_$(3).lib

# Each reset pin with the clock that releases it, onto which the hand-off
# copies of the models fold the pin's arcs against other clocks
RESET_CLOCKS_sar_port := fab_rst_n=fab_clk rx_rst_n=rx_clk tx_rst_n=tx_clk
RESET_CLOCKS_sar_top := fab_rst_n=fab_clk prst_n=pclk \
  $(foreach port,0 1 2 3,rx_rst$(port)_n=rx_clk$(port) tx_rst$(port)_n=tx_clk$(port))

# The top's abstract and timing models, one run a corner as for the partition,
# from the routed top and the partition's own models
$(BUILD)/sar_top/.views.sha: $(BUILD)/sar_top/.6_final.sha $(BUILD)/sar_port/.abstract.sha FORCE
	$(call stamp,$(filter %.sha,$^) flow/views_top.tcl flow/corners.tcl $(FLOW_COMMON) flow/settings/sar_top.tcl \
	  flow/settings/sar_top_route.tcl $(CONSTRAINTS_sar_top) /opt/signoff/sdc.tcl,$(THREADS))

$(BUILD)/sar_top/sar_top.lef: $(BUILD)/sar_top/.views.sha | $(BUILD)/sar_top/6_final.odb $(BUILD)/sar_port/sar_port.lef
	@echo "hand-off views of sar_top"
	@$(call level_env,sar_top) THREADS=$(HANDOFF_THREADS) VIEW_CORNER=fast \
	  $(call layout_stage,$(FLOW_DIR)/views_top.tcl,$(@D)/logs/views_fast.log)
	@$(call level_env,sar_top) THREADS=$(HANDOFF_THREADS) VIEW_CORNER=typical \
	  $(call layout_stage,$(FLOW_DIR)/views_top.tcl,$(@D)/logs/views_typical.log)
	@$(call level_env,sar_top) THREADS=$(HANDOFF_THREADS) VIEW_CORNER=slow \
	  $(call layout_stage,$(FLOW_DIR)/views_top.tcl,$(@D)/logs/views_slow.log)

# Shift-mode timing models of each level, one run a corner, from the routed
# level and the extraction that its functional views wrote. The top reads the
# partitions as their own shift models.
# $(call shift_view_rules,LEVEL,STAMPS,BLOCK_MODELS)
define shift_view_rules
$(BUILD)/$(1)/.views_shift.sha: $(2) FORCE
	$$(call stamp,$$(filter %.sha,$$^) flow/views_shift.tcl flow/corners.tcl $(FLOW_COMMON) flow/settings/$(1).tcl \
	  flow/settings/$(1)_route.tcl $(CONSTRAINTS_$(1)) /opt/signoff/sdc.tcl,$(THREADS))

$(BUILD)/$(1)/$(1)_shift_SS.lib: $(BUILD)/$(1)/.views_shift.sha | $(BUILD)/$(1)/$(1).lef $(3)
	@echo "shift-mode models of $(1)"
	@$$(call level_env,$(1)) THREADS=$(HANDOFF_THREADS) VIEW_CORNER=fast \
	  $$(call layout_stage,$(FLOW_DIR)/views_shift.tcl,$$(@D)/logs/views_shift_fast.log)
	@$$(call level_env,$(1)) THREADS=$(HANDOFF_THREADS) VIEW_CORNER=typical \
	  $$(call layout_stage,$(FLOW_DIR)/views_shift.tcl,$$(@D)/logs/views_shift_typical.log)
	@$$(call level_env,$(1)) THREADS=$(HANDOFF_THREADS) VIEW_CORNER=slow \
	  $$(call layout_stage,$(FLOW_DIR)/views_shift.tcl,$$(@D)/logs/views_shift_slow.log)
endef
$(eval $(call shift_view_rules,sar_port,$(BUILD)/sar_port/.abstract.sha,))
$(eval $(call shift_view_rules,sar_top,$(BUILD)/sar_top/.views.sha $(BUILD)/sar_port/.views_shift.sha,\
  $(BUILD)/sar_port/sar_port_shift_SS.lib))

# Constraints that stand alone, one file a mode and corner: the project's own,
# read once the tree is built and written out with each port budget counted
# from the reference pin that the routed layout gives at that corner. The
# partition is written alone, the top with the partitions' models and, for
# flat timing, with their netlists and the bounds of flow/sar_top.flat.sdc.
corner_of = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach tag,$(HANDOFF_TAGS), \
  $(BUILD)/sar_port/handoff_sdc/sar_port.$(mode).$(tag).sdc $(BUILD)/sar_top/handoff_sdc/sar_top.$(mode).$(tag).sdc \
  $(BUILD)/sar_top/handoff_sdc/sar_top.flat.$(mode).$(tag).sdc))
HANDOFF_SDC_INPUTS = flow/handoff_sdc.tcl /opt/signoff/sdc.tcl $(BUILD)/sar_port/sar_port.lef

# $(call handoff_sdc,LEVEL,VIEW), for the file MODE.TAG.sdc
define handoff_sdc
	@echo "stand-alone constraints $(@F)"
	@mkdir -p $(@D)
	@$(call level_env,$(1)) SDC_FILE=$(CURDIR)/constraints/$(1).$(word 1,$(subst ., ,$*)).sdc \
	  VIEW_CORNER=$(call corner_of,$(word 2,$(subst ., ,$*))) HANDOFF_SDC_VIEW=$(2) HANDOFF_SDC_OUT=$@ \
	  $(call layout_stage,$(FLOW_DIR)/handoff_sdc.tcl,$(BUILD)/$(1)/logs/sdc_$(basename $(@F)).log)
endef

$(BUILD)/sar_port/handoff_sdc/sar_port.%.sdc: $(HANDOFF_SDC_INPUTS) $(CONSTRAINTS_sar_port)
	$(call handoff_sdc,sar_port,alone)

$(BUILD)/sar_top/handoff_sdc/sar_top.%.sdc: $(HANDOFF_SDC_INPUTS) $(CONSTRAINTS_sar_top) $(BUILD)/sar_top/sar_top.lef
	$(call handoff_sdc,sar_top,alone)

$(BUILD)/sar_top/handoff_sdc/sar_top.flat.%.sdc: $(HANDOFF_SDC_INPUTS) $(CONSTRAINTS_sar_top) $(BUILD)/sar_top/sar_top.lef \
    flow/sar_top.flat.sdc
	$(call handoff_sdc,sar_top,flat)

.PHONY: handoff
# Make follows each level's views by their LEF alone, so a model or parasitics
# file left from an earlier layout of the level is caught here: every view
# must be newer than the level's routed database.
handoff: gds-top $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_shift_SS.lib) \
    $(HANDOFF_SDC)
	@stale=0; for level in $(LEVELS); do \
	  for view in $(BUILD)/$$level/$$level.lef $(foreach tag,$(HANDOFF_TAGS),$(BUILD)/$$level/$${level}_$(tag).lib \
	      $(BUILD)/$$level/$${level}_shift_$(tag).lib $(BUILD)/$$level/6_final_$(tag).spef); do \
	    if [ ! $$view -nt $(BUILD)/$$level/6_final.odb ]; then echo "$$view is not newer than $$level/6_final.odb"; stale=1; fi; \
	  done; \
	done; exit $$stale
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib \
	  $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/pins
	@for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/gds/$$level.gds && \
	  cp $(BUILD)/$$level/$$level.lef $(HANDOFF)/lef/ && \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF)/netlist/$$level.v && \
	  for tag in $(HANDOFF_TAGS); do \
	    cp $(BUILD)/$$level/6_final_$$tag.spef $(HANDOFF)/spef/$${level}_$$tag.spef || exit 1; \
	  done && \
	  python3 flow/pin_order.py $(BUILD)/$$level/6_final.def $(HANDOFF)/pins/$$level.csv || exit 1; \
	done
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach tag,$(HANDOFF_TAGS),\
	  python3 flow/handoff_lib.py $(HANDOFF)/lef/$(level).lef $(BUILD)/$(level)/$(call model_file,$(level),$(mode),$(tag)) \
	    $(HANDOFF)/lib/$(call model_file,$(level),$(mode),$(tag)) $(addprefix --reset ,$(RESET_CLOCKS_$(level))) &&))) true
	cp $(HANDOFF_SDC) $(HANDOFF)/sdc/
	python3 flow/manifest.py $(HANDOFF) $(BUILD) $(LEVELS)
	@echo "hand-off views in $(HANDOFF)"

# CHECKS OF THE HAND-OFF VIEWS
# Each reads back what the hand-off folder holds. Run them with make -k to
# see every result.
.PHONY: handoff-checks handoff-lef-port handoff-lef-top handoff-notch-route handoff-gds handoff-area \
        handoff-timing-port handoff-timing-top handoff-sdc handoff-sdc-port handoff-sdc-top handoff-sdc-flat
handoff-checks: handoff-lef-port handoff-lef-top handoff-notch-route handoff-gds handoff-area \
  handoff-timing-port handoff-timing-top handoff-sdc

# Each abstract in OpenROAD against its routed DEF: pins, directions and
# shapes, outline, and nothing outside the die's outline
handoff-lef-port handoff-lef-top: handoff-lef-%: handoff
	@$(call level_env,$(call level_of,$*)) THREADS=$(HANDOFF_THREADS) HANDOFF_LEF=$(HANDOFF)/lef/$(call level_of,$*).lef \
	  HANDOFF_DEF=$(BUILD)/$(call level_of,$*)/6_final.def \
	  openroad -no_init -exit $(CURDIR)/checks/handoff_lef.tcl > $(BUILD)/$(call level_of,$*)/logs/handoff_lef.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(BUILD)/$(call level_of,$*)/logs/handoff_lef.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/$(call level_of,$*)/logs/handoff_lef.log

# Every notch pin of the top's abstract routed by the router from the edge of
# a chip of the top's box, with the top at its origin
handoff-notch-route: handoff
	$(call metrics_check,sar_top,notch_route,,$(BUILD)/sar_top/logs/handoff_notch_route.log,\
	  THREADS=$(HANDOFF_THREADS) HANDOFF_LEF=$(HANDOFF)/lef/sar_top.lef HANDOFF_DEF=$(BUILD)/sar_top/6_final.def)

# The top's merged GDS in KLayout against the routed DEF and the partition's
# own GDS. The memories have no layout in the kit.
handoff-gds: handoff
	@HANDOFF_GDS=$(HANDOFF)/gds/sar_top.gds HANDOFF_DEF=$(BUILD)/sar_top/6_final.def \
	  HANDOFF_BLOCK=sar_port HANDOFF_BLOCK_LEF=$(HANDOFF)/lef/sar_port.lef \
	  HANDOFF_BLOCK_GDS=$(HANDOFF)/gds/sar_port.gds HANDOFF_BLOCK_COUNT=4 \
	  HANDOFF_ALLOW_EMPTY='fake(ram|regfile).*' \
	  $(PYTHON_EXE) checks/handoff_gds.py > $(BUILD)/sar_top/logs/handoff_gds.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(BUILD)/sar_top/logs/handoff_gds.log; tail -3 $(BUILD)/sar_top/logs/handoff_gds.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/sar_top/logs/handoff_gds.log

# Each model's area against its abstract's size
handoff-area: handoff
	@python3 checks/handoff_area.py $(HANDOFF) > $(BUILD)/handoff_area.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(BUILD)/handoff_area.log; tail -3 $(BUILD)/handoff_area.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/handoff_area.log

# Each timing model at its ports against flat timing of the routed level at
# the same corner and in the same mode: the top with four partition netlists,
# each level with its own parasitics. The flat run writes its port times, the
# model run compares. A target names the level, the mode (none for
# functional) and the corner, such as handoff-timing-top-shift-slow.
MODEL_CORNERS := slow typical fast
handoff-timing-port: $(foreach corner,$(MODEL_CORNERS),handoff-timing-port-$(corner) handoff-timing-port-shift-$(corner))
handoff-timing-top: $(foreach corner,$(MODEL_CORNERS),handoff-timing-top-$(corner) handoff-timing-top-shift-$(corner))

model_level = $(call level_of,$(word 1,$(subst -, ,$*)))
model_corner = $(lastword $(subst -, ,$*))
model_mode = $(if $(filter shift,$(subst -, ,$*)),shift,func)
MODEL_SETTINGS = METRICS_CORNER=$(model_corner) METRICS_MODE=$(model_mode) THREADS=$(HANDOFF_THREADS) \
  MODEL_RESETS="$(RESET_CLOCKS_$(model_level))" \
  SDC_FILE=$(BUILD)/$(model_level)/view_constraints/$(model_level).$(model_mode).sdc \
  MODEL_LIB=$(HANDOFF)/lib/$(call model_file,$(model_level),$(model_mode),$(call tag_of,$(model_corner))) \
  MODEL_FLAT_NETLISTS="$(foreach level,$(model_level) $(BLOCKS_$(model_level)),$(HANDOFF)/netlist/$(level).v)" \
  MODEL_FLAT_SPEFS="$(foreach level,$(model_level) $(BLOCKS_$(model_level)),$(HANDOFF)/spef/$(level)_$(call tag_of,$(model_corner)).spef)"

handoff-timing-%: handoff FORCE
	$(call metrics_check,$(model_level),model_timing,,$(BUILD)/$(model_level)/logs/model_timing_flat_$(model_mode)_$(model_corner).log,\
	  $(MODEL_SETTINGS) MODEL_SIDE=flat)
	$(call metrics_check,$(model_level),model_timing,,$(BUILD)/$(model_level)/logs/model_timing_$(model_mode)_$(model_corner).log,\
	  $(MODEL_SETTINGS) MODEL_SIDE=model)

# Each stand-alone constraint file in a plain session, with no helper and no
# tree flag, on the hand-off's netlists and parasitics. The partition's and
# the top's files are held, port by port, to the project's constraints read
# on the same views once the tree is built; the flat files to the project's
# flat timing of the same mode and corner.
HANDOFF_CORNERS := slow typical fast
sdc_check_targets = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(1)-$(mode)-$(corner)))
handoff-sdc: handoff-sdc-port handoff-sdc-top handoff-sdc-flat
handoff-sdc-port: $(call sdc_check_targets,port)
handoff-sdc-top: $(call sdc_check_targets,top)
handoff-sdc-flat: $(call sdc_check_targets,flat)

sdc_check_level = $(call level_of,$(word 1,$(subst -, ,$*)))
sdc_check_mode = $(word 2,$(subst -, ,$*))
sdc_check_corner = $(word 3,$(subst -, ,$*))
SDC_CHECK_SETTINGS = METRICS_MODE=$(sdc_check_mode) METRICS_CORNER=$(sdc_check_corner) HANDOFF_DIR=$(HANDOFF)

$(call sdc_check_targets,port) $(call sdc_check_targets,top): handoff-sdc-%: handoff FORCE
	$(call metrics_check,$(sdc_check_level),handoff_sdc,,$(BUILD)/$(sdc_check_level)/logs/handoff_sdc_project_$(sdc_check_mode)_$(sdc_check_corner).log,\
	  $(SDC_CHECK_SETTINGS) HANDOFF_SDC_VIEW=alone CHECK_SIDE=project \
	  CHECK_SDC=$(CURDIR)/constraints/$(sdc_check_level).$(sdc_check_mode).sdc)
	$(call metrics_check,$(sdc_check_level),handoff_sdc,,$(BUILD)/$(sdc_check_level)/logs/handoff_sdc_$(sdc_check_mode)_$(sdc_check_corner).log,\
	  $(SDC_CHECK_SETTINGS) HANDOFF_SDC_VIEW=alone CHECK_SIDE=handoff \
	  CHECK_SDC=$(HANDOFF)/sdc/$(sdc_check_level).$(sdc_check_mode).$(call tag_of,$(sdc_check_corner)).sdc)

$(call sdc_check_targets,flat): handoff-sdc-flat-%: handoff $(BUILD)/sar_top/reports/flat_timing_$$(subst -,_,$$*).txt FORCE
	$(call metrics_check,sar_top,handoff_sdc,,$(BUILD)/sar_top/logs/handoff_sdc_flat_$(subst -,_,$*).log,\
	  METRICS_MODE=$(word 1,$(subst -, ,$*)) METRICS_CORNER=$(word 2,$(subst -, ,$*)) HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_SDC_VIEW=flat CHECK_SIDE=handoff \
	  CHECK_SDC=$(HANDOFF)/sdc/sar_top.flat.$(word 1,$(subst -, ,$*)).$(call tag_of,$(word 2,$(subst -, ,$*))).sdc \
	  FLAT_REPORT=$(BUILD)/sar_top/reports/flat_timing_$(subst -,_,$*).txt \
	  FLAT_REPORT_AFTER="$(BUILD)/sar_top/6_final.odb $(BUILD)/sar_port/6_final.odb")

# The project's flat timing of a mode and corner, run again when its inputs
# are newer than its report
FLAT_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(BUILD)/sar_top/reports/flat_timing_$(mode)_$(corner).txt))
$(FLAT_REPORTS): $(BUILD)/sar_top/reports/flat_timing_%.txt: $(FLAT_INPUTS) checks/flat_timing.tcl flow/sar_top.flat.sdc \
    $(CONSTRAINTS_sar_top)
	$(MAKE) flat-timing-$(subst _,-,$*)

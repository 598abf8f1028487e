# SCAN SHIFT
# Every chain of a level's netlist is traced from scan_in to scan_out, and a
# pattern is shifted through all of them in the simulator. The placed netlist
# is the default; SCAN_STAGE=6_final takes the routed one.
SCAN_STAGE ?= 3_place
SCAN_SEED ?= 1
SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST_sar_port ?= $(BUILD)/sar_port/$(SCAN_STAGE).v
SCAN_NETLIST_sar_top ?= $(BUILD)/sar_top/$(SCAN_STAGE).v

# Typical-corner Liberty of every threshold flavour, for the flop models and
# the buffers and inverters that a chain may pass
SCAN_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_*.lib.gz)
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MODELS := $(wildcard tb/models/*.sv)

include tools/scan_sim.mk

# $(call scan_shift,LEVEL,EXTRA_ARGUMENTS)
define scan_shift
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@test -n "$(SCAN_LIBERTY)" -a -n "$(SCAN_KIT_MODELS)" || { echo "cell views missing in $(PLATFORM_DIR)"; exit 1; }
	@set -o pipefail; python3 checks/scan_shift.py --level $(1) --netlist $(SCAN_NETLIST_$(1)) \
	  --settings flow/settings/$(1).tcl --liberty $(SCAN_LIBERTY) --kit $(SCAN_KIT_MODELS) \
	  --models $(SCAN_MODELS) --bench checks/scan_shift_tb.sv --out $(SCAN_DIR)/$(1) $(2) \
	  | tee $(SCAN_DIR)/$(1)/chains.log
	@$(call scan_simulate,$(SCAN_DIR)/$(1),$(SCAN_DIR)/$(1)/shift.log)
endef

# Layout target that writes the netlist of a stage
scan_target_3_place := place
scan_target_6_final := final
scan_layout = $(if $(scan_target_$(SCAN_STAGE)),$(scan_target_$(SCAN_STAGE))-$(1))

.PHONY: scan-shift-port scan-shift-top

scan-shift-port: $(call scan_layout,port)
	$(call scan_shift,sar_port)

# The partitions are black boxes at the top, each replaced by shift
# registers of its own chains' lengths and polarities
scan-shift-top: scan-shift-port $(call scan_layout,top)
	$(call scan_shift,sar_top,--partition sar_port=$(SCAN_NETLIST_sar_port)=$(SCAN_DIR)/sar_port/chains.json)

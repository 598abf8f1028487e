# The kit's cell files are read as libraries, so that the flops generated
# from Liberty and the bench's own clock gate and memory models take
# precedence over the kit's modules of the same name.
# $(call scan_simulate,FOLDER,LOG): FOLDER/files.f lists the other sources
define scan_simulate
	$(SIMULATOR) sim -f $(1)/files.f $(foreach model,$(SCAN_KIT_MODELS),-v $(model)) \
	  --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads $(THREADS) \
	  +seed=$(SCAN_SEED) > $(2) 2>&1; status=$$?; \
	sed -n '/^scan shift of/,$$p' $(2); \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(2))" != "SCAN SHIFT PASS" ]; then \
	  grep -q '^scan shift of' $(2) || { grep -iE 'error' $(2) | head -20; tail -3 $(2); }; exit 1; fi
endef

# PROTOCOL MODELS

MODEL_DIR     := model
MODEL_BUILD   := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_PASS := plane_order egress_write
MODEL_FAIL := egress_write_merge_into_written egress_write_wdone_at_push

# Negative cases: the constant turned off, and the error each must end with
egress_write_merge_into_written_OFF := SKIP_WRITTEN
egress_write_wdone_at_push_OFF      := WDONE_WRITTEN
MODEL_FAIL_ERROR := invariant "committed bytes hold their own cell.s data" failed

.PHONY: model model-pass model-fail $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))

model: model-pass model-fail

model-pass: $(addprefix model-,$(MODEL_PASS))

model-fail: $(addprefix model-,$(MODEL_FAIL))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_FAIL))): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/egress_write.m | $(MODEL_BUILD)
	sed 's/$($*_OFF): *true;/$($*_OFF): false;/' $< > $@
	grep -q '$($*_OFF): false;' $@

# One thread for the negative cases, so that each trace is the shortest one
$(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_FAIL))): MODEL_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A pass needs exit status 0 and the verifier's own closing line.
$(addprefix model-,$(MODEL_PASS)): model-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (status $$status, see $(MODEL_BUILD)/$*.log)"; exit 1; fi; \
	echo "model $*: pass"

# A negative case must end with its counterexample, not with a time-out or another error.
$(addprefix model-,$(MODEL_FAIL)): model-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || \
	   ! grep -q '$(MODEL_FAIL_ERROR)' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (expected counterexample not found, status $$status)"; exit 1; fi; \
	echo "model $*: counterexample found as expected"

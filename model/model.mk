# Protocol models, checked with rumur (outside CI)

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_TIMEOUT ?= 300

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model $(MODEL_NAMES:%=model-%)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the model like an error.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_TIMEOUT) taskset -c $(CPUS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A3 -E 'error trace|Status|State Space Explored' $(MODEL_BUILD)/$*.log | grep -v '^--$$'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, log in $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: pass"

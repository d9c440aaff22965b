# Ordering models of the die scheduler (make model)

MODEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath build/model)
MODEL_NAMES := plp_messages plp_pipeline
MODEL_THREADS ?= 4

RUMUR   ?= rumur
MODEL_CC ?= cc

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any failed property, deadlock or cover that
# was never hit. The log is checked as well because a killed run prints no
# summary.
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .run,$(MODEL_NAMES)))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name.run > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover|states,' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    sed -n '/error trace/,/End of the error trace/p' $(MODEL_BUILD)/$$name.log | head -200; \
	    echo "model $$name FAILED (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done

# model targets

MODEL_DIR := $(BUILD)/model
MODELS := learner_messages learner_pipeline
MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODELS))

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --pack-state off --threads $(THREADS) --output $@ $<

$(MODEL_BINARIES): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run counts only if the verifier exits 0 within five minutes and prints
# its pass line, so a crash, a time-out or a cut-off log fails.
.PHONY: model
model: $(MODEL_BINARIES)
	@set -e; for name in $(MODELS); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -A 3 "^State Space Explored" $(MODEL_DIR)/$$name.log | tail -n 1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -B 2 -A 4 "error trace for" $(MODEL_DIR)/$$name.log || tail -n 20 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name FAILED (exit $$status)"; \
	    exit 1; \
	  fi; \
	done

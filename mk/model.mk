# Protocol models and the reference model

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := message pipeline counter_clear
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

.PHONY: model model-test model-counter-clear-fails

model: ## model-check the slot and credit protocol and the counter handshake
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_DIR)/$$name.c model/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $$name ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -v "states explored in" $(MODEL_DIR)/$$name.log | tail -60; \
	    echo "model $$name failed, log in $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  grep -A2 "State Space Explored" $(MODEL_DIR)/$$name.log | tail -1; \
	done

# Release 1.0 reset the counter select with presetn. A clear cut off by presetn
# could then land on counter 0, so the model must reject a copy that does so.
COUNTER_BAD := $(MODEL_DIR)/counter_clear_select_reset

model-counter-clear-fails: ## the counter model rejects a select that presetn resets while the core may take it
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_DIR)
	sed 's/^  SELECT_RESET_BY_PRESETN: false;/  SELECT_RESET_BY_PRESETN: true;/' model/counter_clear.m > $(COUNTER_BAD).m
	grep -q '^  SELECT_RESET_BY_PRESETN: true;' $(COUNTER_BAD).m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(COUNTER_BAD).c $(COUNTER_BAD).m
	cc -O2 -mcx16 -o $(COUNTER_BAD) $(COUNTER_BAD).c -lpthread
	! timeout $(MODEL_SECONDS) $(COUNTER_BAD) > $(COUNTER_BAD).log 2>&1
	grep 'invariant "select and clear hold while the core may take them" failed' $(COUNTER_BAD).log
	@echo "model-counter-clear-fails: rejected as it should be"

model-test: ## run the reference model's tests
	python3 -m unittest -v tests/test_reference.py

# Protocol models and the reference model

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := message pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

.PHONY: model model-test

model: ## model-check the slot and credit protocol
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

model-test: ## run the reference model's tests
	python3 -m unittest -v tests/test_reference.py

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS := tag_protocol table_pipeline

model:
	@command -v rumur >/dev/null 2>&1 || { echo "make model: rumur is not installed (apt package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(MODELS); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m; \
	  $(CC) -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	done
	@# a run that times out or stops without the checker's verdict counts as a failure
	@failed=0; for name in $(MODELS); do \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  explored=$$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: no error, $$explored"; \
	  else \
	    echo "model $$name: FAILED (exit $$status), see $(MODEL_DIR)/$$name.log" >&2; failed=1; \
	  fi; \
	done; exit $$failed

# PROTOCOL AND PIPELINE MODELS

MODEL_DIR := build/model
MODEL_NAMES := protocol pipeline
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --threads 2 --pack-state off --set-capacity 1073741824
MODEL_DEADLOCK_protocol := stuck
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (apt-get install -y rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  case $$name in \
	    protocol) deadlock=$(MODEL_DEADLOCK_protocol) ;; \
	    pipeline) deadlock=$(MODEL_DEADLOCK_pipeline) ;; \
	  esac; \
	  rumur $(MODEL_RUMUR_FLAGS) --deadlock-detection $$deadlock \
	    --output $(MODEL_DIR)/$$name.c model/$$name.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, time-out after $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    sed -n '/error trace/,$$p' $(MODEL_DIR)/$$name.log | head -60 >&2; \
	    echo "model $$name: FAIL (exit $$status), see $(MODEL_DIR)/$$name.log" >&2; exit 1; \
	  fi; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_DIR)/$$name.log | tr -s ' \t' ' '); \
	  echo "model $$name: PASS,$$states wall $$seconds s"; \
	done

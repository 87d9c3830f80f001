# PROTOCOL MODELS

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := kva_messages kva_pipeline

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off \
	  --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.partial 2>&1 || (tail -40 $@.partial; exit 1)
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep -A3 "State Space Explored" $@

# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODELS := planner link

# Each line of variants.txt restores one rule of the first plan or breaks one
# check, and its model must end in an error

.PHONY: model model-variants model-tool

model-tool:
	@command -v rumur >/dev/null || apt-get install -y rumur

$(MODEL_DIR)/%: model/%.m | model-tool
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model: running $$name"; \
	  $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || \
	    { grep -v 'states explored in' $(MODEL_DIR)/$$name.log | tail -40; echo "model: $$name FAILED"; exit 1; }; \
	  echo "model: $$name passed:$$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log)"; \
	done

model-variants: | model-tool
	@mkdir -p $(MODEL_DIR)
	@while read -r name base edit; do \
	  sed "$$edit" model/$$base.m > $(MODEL_DIR)/$$name.m; \
	  if cmp -s model/$$base.m $(MODEL_DIR)/$$name.m; then echo "model: $$name changed nothing"; exit 1; fi; \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m > /dev/null && \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  if $(MODEL_DIR)/$$name --counterexample-trace off > $(MODEL_DIR)/$$name.log 2>&1; then \
	    echo "model: $$name found no error"; exit 1; \
	  fi; \
	  echo "model: $$name fails as expected: $$(grep -m1 -E 'Assertion failed|invariant|undefined' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done < model/variants.txt

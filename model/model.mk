# Protocol models in Murphi, checked with rumur outside CI

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_NAMES := residency quad_pipeline
RESIDENCY_FAULTS := 1 2 3 4 5 6 7
QUAD_PIPELINE_FAULTS := 1 2 3 4 5
MODEL_CC := cc -std=c11 -O2 -mcx16

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run fails when the checker finds an error, misses a cover or runs out of time.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	    echo "== $$name"; \
	    timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	    code=$$?; \
	    grep -E "cover|No error found|error\(s\) found|states, " $(MODEL_DIR)/$$name.log | grep -v "explored in"; \
	    if [ $$code -eq 124 ]; then echo "$$name: no result within $(MODEL_SECONDS) s"; fi; \
	    if [ $$code -ne 0 ]; then status=1; echo "$$name: FAIL, see $(MODEL_DIR)/$$name.log"; fi; \
	done; \
	exit $$status

# Each variant breaks one rule (the model's FAULT constant) and must fail with a counterexample.
model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@status=0; \
	for variant in $(RESIDENCY_FAULTS:%=residency:%) $(QUAD_PIPELINE_FAULTS:%=quad_pipeline:%); do \
	    name=$${variant%%:*}; \
	    fault=$${variant##*:}; \
	    base=$(MODEL_DIR)/faults/$$name-$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/$$name.m > $$base.m; \
	    rumur --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) -o $$base $$base.c -lpthread || exit 1; \
	    timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; \
	    code=$$?; \
	    message=$$(grep -A2 "error trace for the error" $$base.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	    if [ $$code -eq 1 ] && [ -n "$$message" ]; then \
	        echo "$$name fault $$fault: $$message"; \
	    else \
	        echo "$$name fault $$fault: no counterexample (exit $$code), see $$base.log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

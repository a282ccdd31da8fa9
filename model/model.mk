MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_FAULTS := $(wildcard tests/cases/model/*.m)

RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --set-capacity 268435456
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-faults

MODEL_NAMES := wrp_messages wrp_pipeline

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run cut off by the timeout fails like a run that finds an error
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)
	@for name in $(MODEL_NAMES); do \
	  echo "checking $$name"; \
	  timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1 || { tail -n 40 $(MODEL_DIR)/$$name.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || exit 1; \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log; \
	done

# every copy under tests/cases/model must fail with the message named on its first line,
# checked on one thread so that the first error found does not depend on scheduling
model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@test -n "$(MODEL_FAULTS)"
	@for case in $(MODEL_FAULTS); do \
	  name=$$(basename $$case .m); \
	  expect=$$(sed -n '1s/^-- expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expected message"; exit 1; }; \
	  rumur --threads 1 $(RUMUR_FLAGS) --output $(MODEL_DIR)/faults/$$name.c $$case || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/faults/$$name.bin $(MODEL_DIR)/faults/$$name.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/faults/$$name.bin > $(MODEL_DIR)/faults/$$name.log 2>&1; then \
	    echo "$$name: no error found"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $(MODEL_DIR)/faults/$$name.log || { echo "$$name: run did not finish"; exit 1; }; \
	  grep -qF "$$expect" $(MODEL_DIR)/faults/$$name.log || { echo "$$name: other error than '$$expect'"; exit 1; }; \
	  echo "$$name: found '$$expect'"; \
	done

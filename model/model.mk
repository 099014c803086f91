# Protocol model

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath build/model)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model

$(MODEL_BUILD):
	mkdir -p $@

# Generate the checker in C
$(MODEL_BUILD)/merge.c: $(MODEL_DIR)/merge.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/merge: $(MODEL_BUILD)/merge.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run it, showing every millionth state and the summary. A run that
# reaches the time limit fails, because the model is then too large.
model: $(MODEL_BUILD)/merge
	@echo "model: checking the merge ordering protocol, log in $(MODEL_BUILD)/merge.log"
	@cd $(MODEL_BUILD) && rm -f merge.status && \
	  { timeout $(MODEL_TIMEOUT) ./merge 2>&1; echo $$? > merge.status; } \
	  | tee merge.log \
	  | grep --line-buffered -E ' [0-9]+000000 states explored|Assertion failed|deadlock'; \
	  sed -n '/^Status:/,$$p' merge.log; \
	  status=$$(cat merge.status); \
	  if [ "$$status" != 0 ]; then echo "model: FAIL (exit status $$status)"; exit 1; fi; \
	  echo "model: PASS"

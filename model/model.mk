MODEL_DIR := model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc -O2 -mcx16

MESSAGES_RULES := RULE_WB_DONE RULE_DRAIN_FLUSH RULE_MISS_COMPARE RULE_INV_NEW RULE_COMMAND_WB
RING_RULES := RULE_S1_LATCH RULE_PASS_GRANT RULE_PARK_FOR_PASS

.PHONY: model model-faults

model: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/ring.pass

# the verifier exits non-zero on an error; a time-out also fails the target
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states,' $(MODEL_BUILD)/$*.log
	touch $@

# each rule switched off alone must give a counterexample
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; for pair in $(addprefix messages:,$(MESSAGES_RULES)) $(addprefix ring:,$(RING_RULES)); do \
	  name=$${pair%%:*}; rule=$${pair#*:}; out=$(MODEL_BUILD)/faults/$$name-$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_DIR)/$$name.m > $$out.m; \
	  grep -q "^  $$rule: false;" $$out.m; \
	  rumur --threads $(MODEL_THREADS) --output $$out.c $$out.m; \
	  $(MODEL_CC) -o $$out $$out.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; then \
	    echo "$$name without $$rule: no counterexample"; exit 1; \
	  fi; \
	  grep -q 'error trace for' $$out.log; \
	  echo "$$name without $$rule: $$(grep -A2 'error trace for' $$out.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

# Protocol models

BUILD ?= ../../build/murphi
THREADS ?= 8
TIMEOUT ?= 300
CFLAGS_MODEL = -O2 -mcx16 -pthread

# Checked runs, each must report no error
CHECKS = messages messages_reset retire_capture retire_capture_large

# Expected counterexamples and deliberately wrong rules, each must fail
MESSAGE_FAILS = SPEC_RESTORE_CREDIT_RACE SPEC_NESTED_REQUEST SPEC_CHECKPOINT_AT_ZERO \
  SPEC_HEADER_BEFORE_RETIRE FAULT_EARLY_FINALIZE FAULT_KEEP_HELD_ACK
PIPELINE_FAILS = SPEC_STEP7_AT_TA3 SPEC_RESTORE_CREDIT_RACE SPEC_DONE_AT_FINE \
  FAULT_FOLD_TO_TA FAULT_KEEP_HELD_ACK

.PHONY: all check fails $(CHECKS) $(MESSAGE_FAILS:%=messages-%) $(PIPELINE_FAILS:%=retire_capture-%)

all: check fails

check: $(CHECKS)

fails: $(MESSAGE_FAILS:%=messages-%) $(PIPELINE_FAILS:%=retire_capture-%)

# Build and run one model variant
# $(1) run name, $(2) model, $(3) constant set to 1 or empty, $(4) deadlock mode,
# $(5) threads
define build_model
	@mkdir -p $(BUILD)
	@echo "model $(1): generating from $(2).m $(if $(3),with $(3) = 1)"
	@sed -e '$(if $(3),s/^  $(3) : 0;/  $(3) : 1;/)' $(2).m > $(BUILD)/$(1).m
	@$(if $(3),grep -q '^  $(3) : 1;' $(BUILD)/$(1).m || { echo "model $(1): constant $(3) not found"; exit 1; })
	@rumur --quiet --threads $(5) --deadlock-detection $(4) \
	  --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@cc $(CFLAGS_MODEL) -o $(BUILD)/$(1) $(BUILD)/$(1).c
	@echo "model $(1): running"
endef

define expect_pass
	$(call build_model,$(1),$(2),$(3),$(4),$(THREADS))
	@start=$$(date +%s); \
	  timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^\s+[0-9]+ states,' $(BUILD)/$(1).log | tail -1 | sed 's/^\s*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "model $(1): PASS in $$seconds s, $$states"; \
	  else \
	    echo "model $(1): FAIL (exit $$status after $$seconds s), see $(BUILD)/$(1).log"; \
	    grep -E 'failed|violated|deadlock|error' $(BUILD)/$(1).log | head -3; \
	    exit 1; \
	  fi
endef

# Run one thread, so that the trace is the shortest and the same every time
define expect_fail
	$(call build_model,$(1),$(2),$(3),$(4),1)
	@start=$$(date +%s); \
	  timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  reason=$$(grep -A2 'error trace for' $(BUILD)/$(1).log | tail -1 | sed 's/^\s*//'); \
	  [ -n "$$reason" ] || reason=$$(grep -m1 'violated' $(BUILD)/$(1).log | sed 's/^\s*//'); \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $(BUILD)/$(1).log; then \
	    echo "model $(1): fails as expected in $$seconds s: $$reason"; \
	  else \
	    echo "model $(1): NOT FAILED (exit $$status after $$seconds s), see $(BUILD)/$(1).log"; \
	    exit 1; \
	  fi
endef

messages:
	$(call expect_pass,messages,messages,,stuck)

messages_reset:
	$(call expect_pass,messages_reset,messages,WITH_RESET,stuck)

retire_capture:
	$(call expect_pass,retire_capture,retire_capture,,off)

retire_capture_large:
	$(call expect_pass,retire_capture_large,retire_capture,LARGE,off)

$(MESSAGE_FAILS:%=messages-%): messages-%:
	$(call expect_fail,messages-$*,messages,$*,stuck)

$(PIPELINE_FAILS:%=retire_capture-%): retire_capture-%:
	$(call expect_fail,retire_capture-$*,retire_capture,$*,off)

clean:
	rm -rf $(BUILD)

BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC ?= gcc
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads 1 --deadlock-detection stuck --colour off
MODEL_CFLAGS = -O2 -mcx16

CHECKS = qm_messages qm_pipeline
COUNTEREXAMPLES = qm_messages_hold qm_messages_forget qm_pipeline_hold_all

.PHONY: all clean $(CHECKS) $(COUNTEREXAMPLES)

all: $(CHECKS) $(COUNTEREXAMPLES)

$(BUILD):
	mkdir -p $@

# VARIANTS

$(BUILD)/qm_messages.m: qm_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/qm_pipeline.m: qm_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/qm_messages_hold.m: qm_messages.m | $(BUILD)
	sed -e 's/^  HOLD_WAKES: 0;/  HOLD_WAKES: 1;/' -e 's/^  REMEMBER_WAKES: 1;/  REMEMBER_WAKES: 0;/' $< > $@
	grep -q '^  HOLD_WAKES: 1;' $@
	grep -q '^  REMEMBER_WAKES: 0;' $@

$(BUILD)/qm_messages_forget.m: qm_messages.m | $(BUILD)
	sed -e 's/^  REMEMBER_WAKES: 1;/  REMEMBER_WAKES: 0;/' $< > $@
	grep -q '^  REMEMBER_WAKES: 0;' $@

$(BUILD)/qm_pipeline_hold_all.m: qm_pipeline.m | $(BUILD)
	sed -e 's/^  HOLD_ALL_STAGES: 0;/  HOLD_ALL_STAGES: 1;/' $< > $@
	grep -q '^  HOLD_ALL_STAGES: 1;' $@

# CHECKERS

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS

# A run passes only on exit status 0 with the verifier's own "No error found".
define expect_pass
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$@.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -A2 'error trace for' $(BUILD)/$@.log; \
	  echo "$@: FAIL (exit $$status after $$seconds s, log $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "$@: pass, $$states, $$seconds s"
endef

# A switch that restores an earlier rule must fail with the named property.
define expect_failure
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.trace 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$@.trace); \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$(1)' $(BUILD)/$@.trace; then \
	  echo "$@: FAIL (expected '$(1)', exit $$status, log $(BUILD)/$@.trace)"; exit 1; \
	fi; \
	echo "$@: counterexample as expected ($(1)), $$states, $$seconds s, trace $(BUILD)/$@.trace"
endef

qm_messages: $(BUILD)/qm_messages
	$(expect_pass)

qm_pipeline: $(BUILD)/qm_pipeline
	$(expect_pass)

qm_messages_hold: $(BUILD)/qm_messages_hold
	$(call expect_failure,deadlock)

qm_messages_forget: $(BUILD)/qm_messages_forget
	$(call expect_failure,no sleeping consumer beside a token)

qm_pipeline_hold_all: $(BUILD)/qm_pipeline_hold_all
	$(call expect_failure,response repeated)

clean:
	rm -rf $(BUILD)

# PROTOCOL MODELS
# Run outside CI with "make model". Each verifier must finish within
# MODEL_TIMEOUT seconds. The bank pipeline is also checked without its
# previous-pending register, where it must fail with a data error.

MODEL_DIR     := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-messages model-bank-pipeline model-no-previous-pending

model: model-messages model-bank-pipeline model-no-previous-pending

$(MODEL_DIR):
	mkdir -p $@

# BUILD
$(MODEL_DIR)/sgu_messages: murphi/sgu_messages.m | $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

$(MODEL_DIR)/sgu_bank_pipeline: murphi/sgu_bank_pipeline.m | $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# One thread keeps the search breadth-first, so the trace is a shortest one.
$(MODEL_DIR)/sgu_bank_pipeline_no_previous.m: murphi/sgu_bank_pipeline.m | $(MODEL_DIR)
	sed 's/^  PREVIOUS_PENDING: true; /  PREVIOUS_PENDING: false;/' $< > $@
	grep -q '^  PREVIOUS_PENDING: false;' $@

$(MODEL_DIR)/sgu_bank_pipeline_no_previous: $(MODEL_DIR)/sgu_bank_pipeline_no_previous.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# RUN
define run_model
	status=0; timeout $(MODEL_TIMEOUT) $(1) > $(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(notdir $(1)): over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	grep -E 'states, .* rules fired' $(1).log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(1).log; then \
	  grep -A2 'error trace for' $(1).log; echo "$(notdir $(1)): FAIL, see $(1).log"; exit 1; fi; \
	echo "$(notdir $(1)): PASS"
endef

model-messages: $(MODEL_DIR)/sgu_messages
	$(call run_model,$<)

model-bank-pipeline: $(MODEL_DIR)/sgu_bank_pipeline
	$(call run_model,$<)

model-no-previous-pending: $(MODEL_DIR)/sgu_bank_pipeline_no_previous
	status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(notdir $<): over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q 'gather value differs from the sequential model' $<.log; then \
	  echo "$(notdir $<): expected a gather data error, see $<.log"; exit 1; fi; \
	grep -A2 'error trace for' $<.log; \
	echo "$(notdir $<): fails as expected, trace in $<.log"

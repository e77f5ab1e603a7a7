# Protocol models in Murphi (rumur): make model, make model-faults

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# A check is a model of model/, named by its file, or a variant NAME-SUFFIX
# of one with some of its constants changed (NAME_SET, as CONSTANT=VALUE).
MODEL_CHECKS := link ring pipeline pipeline-credit1
pipeline-credit1_SET := CREDITS=1

# Broken variants, each expected to fail with its message
MODEL_FAULTS := \
	link-fault1 link-fault2 link-fault3 link-fault4 link-fault5 link-fault6 \
	ring-fault1 ring-fault2 ring-fault3 ring-fault4 ring-fault5 ring-fault6 \
	pipeline-fault1 pipeline-fault2 pipeline-fault3 pipeline-fault4 \
	pipeline-fault5 pipeline-fault6 pipeline-fault7

link-fault1_EXPECT := credit granted before a sender reset is counted
link-fault2_EXPECT := credits are conserved while both tiles are up
link-fault3_EXPECT := sender regains every credit once resets stop
link-fault4_EXPECT := credit granted before a sender reset is counted
link-fault5_EXPECT := credit granted before a sender reset is counted
link-fault6_EXPECT := wavelet sent before a receiver reset takes a new credit
ring-fault1_EXPECT := command performed that was never taken
ring-fault2_EXPECT := crossing makes no progress once resets stop
ring-fault3_EXPECT := command performed that was never taken
ring-fault4_EXPECT := a taken command was never performed
ring-fault5_EXPECT := acknowledge raised for an older command
ring-fault6_EXPECT := acknowledge with no request
pipeline-fault1_EXPECT := an unlocked handler has an incomplete round
pipeline-fault2_EXPECT := a ready handler has no task outstanding
pipeline-fault3_EXPECT := at most one task of a handler outstanding
pipeline-fault4_EXPECT := count equals fan-in times rounds armed less arrivals
pipeline-fault5_EXPECT := dispatch credits cover every task in flight
pipeline-fault6_EXPECT := a complete round reaches the core
pipeline-fault7_EXPECT := task nominated for an incomplete round

$(foreach fault,$(MODEL_FAULTS),$(eval $(fault)_SET := FAULT=$(lastword $(subst fault, ,$(fault)))))

model_source = model/$(firstword $(subst -, ,$(1))).m
model_name = $(firstword $(subst =, ,$(1)))
model_value = $(lastword $(subst =, ,$(1)))

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

# Each variant is its model with the chosen constants rewritten; the grep
# fails the build if a constant was not found.
define model_variant
$(MODEL_BUILD)/$(1).m: $(call model_source,$(1)) mk/model.mk
	@mkdir -p $$(@D)
	sed -e '' $(foreach set,$($(1)_SET),-e 's/^  $(call model_name,$(set)): .*;/  $(call model_name,$(set)): $(call model_value,$(set));/') $$< > $$@
	@$(foreach set,$($(1)_SET),grep -q '^  $(call model_name,$(set)): $(call model_value,$(set));' $$@ && ) true
endef
$(foreach check,$(MODEL_CHECKS) $(MODEL_FAULTS),$(eval $(call model_variant,$(check))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A check passes only on rumur's own "No error found"; a time-out or a crash
# fails it.
model: $(MODEL_CHECKS:%=$(MODEL_BUILD)/%.verifier)
	@failed=""; \
	for check in $(MODEL_CHECKS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$check.verifier > $(MODEL_BUILD)/$$check.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$check.log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$check.log; then \
	    echo "model: $$check passed, $$states, $${seconds} s"; \
	  else \
	    echo "model: $$check FAILED (status $$status, $${seconds} s), see $(MODEL_BUILD)/$$check.log"; \
	    grep -A3 'error trace for the error\|violated' $(MODEL_BUILD)/$$check.log | head -4; \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "model: failed:$$failed"; exit 1; }

# A broken variant must fail, within the time limit, on its own property.
model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.verifier)
	@failed=""; \
	$(foreach fault,$(MODEL_FAULTS), \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(fault).verifier > $(MODEL_BUILD)/$(fault).log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF '$($(fault)_EXPECT)' $(MODEL_BUILD)/$(fault).log; then \
	    echo "model-faults: $(fault) fails as expected: $($(fault)_EXPECT)"; \
	  else \
	    echo "model-faults: $(fault) did not fail on \"$($(fault)_EXPECT)\" (status $$status), see $(MODEL_BUILD)/$(fault).log"; \
	    failed="$$failed $(fault)"; \
	  fi;) \
	[ -z "$$failed" ] || { echo "model-faults: not seen to fail:$$failed"; exit 1; }

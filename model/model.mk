# Murphi models of the probe protocol and the lookup pipeline

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_OUT := build/model

# A run is one model with some of its constants replaced.
MODEL_RUNS := messages messages_two_ways pipeline pipeline_two_ways pipeline_two_banks

messages_SOURCE := sf_messages
messages_two_ways_SOURCE := sf_messages
messages_two_ways_CONSTANTS := WAYS=2 ENTRIES=1
pipeline_SOURCE := sf_pipeline
pipeline_two_ways_SOURCE := sf_pipeline
pipeline_two_ways_CONSTANTS := WAYS=2
pipeline_two_banks_SOURCE := sf_pipeline
pipeline_two_banks_CONSTANTS := BANKS=2 TAGS=1

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_replace = -e 's/^  $(call model_name,$(1)): [0-9]*;/  $(call model_name,$(1)): $(call model_value,$(1));/'
model_check = grep -q '^  $(call model_name,$(1)): $(call model_value,$(1));' $(2) &&

define model_run
$(MODEL_OUT)/$(1).m: model/$($(1)_SOURCE).m model/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e '' $(foreach c,$($(1)_CONSTANTS),$(call model_replace,$(c))) $$< > $$@
	$(foreach c,$($(1)_CONSTANTS),$(call model_check,$(c),$$@)) true

$(MODEL_OUT)/$(1): $(MODEL_OUT)/$(1).m
	$(RUMUR) --threads 2 --deadlock-detection stuck --value-type int16_t \
	  --colour off --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

.PHONY: model-$(1)
model-$(1): $(MODEL_OUT)/$(1)
	./$(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log || \
	  { grep -A 3 'error trace for' $(MODEL_OUT)/$(1).log; tail -n 40 $(MODEL_OUT)/$(1).log; exit 1; }
	@grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log | tail -n 1
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

.PHONY: model
model: $(MODEL_RUNS:%=model-%)

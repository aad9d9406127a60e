MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
RUMUR ?= rumur
RUMUR_FLAGS ?= --threads 4
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_LIBS ?= -lpthread

.PHONY: model
model: $(MODEL_BUILD)/roe_messages.log $(MODEL_BUILD)/roe_pipeline.log

# a counterexample exits non-zero and leaves its trace in the .fail file
$(MODEL_BUILD)/roe_messages.log: $(MODEL_DIR)/roe_messages.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/roe_messages.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/roe_messages $(MODEL_BUILD)/roe_messages.c $(MODEL_LIBS)
	$(MODEL_BUILD)/roe_messages > $(MODEL_BUILD)/roe_messages.fail || { tail -n 20 $(MODEL_BUILD)/roe_messages.fail; exit 1; }
	mv $(MODEL_BUILD)/roe_messages.fail $@
	tail -n 3 $@

$(MODEL_BUILD)/roe_pipeline.log: $(MODEL_DIR)/roe_pipeline.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/roe_pipeline.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/roe_pipeline $(MODEL_BUILD)/roe_pipeline.c $(MODEL_LIBS)
	$(MODEL_BUILD)/roe_pipeline > $(MODEL_BUILD)/roe_pipeline.fail || { tail -n 20 $(MODEL_BUILD)/roe_pipeline.fail; exit 1; }
	mv $(MODEL_BUILD)/roe_pipeline.fail $@
	tail -n 3 $@

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := hmb_messages hmb_messages_reuse hmb_pipeline

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_DIR)/%.pass)

# the message model with room for three updates and one stream, so that an update can open a slot after a release
# while the released slot's writes await B; with two streams it took 19 minutes on 8 threads
$(MODEL_DIR)/hmb_messages_reuse.m: model/hmb_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  VERSIONS: 2;/  VERSIONS: 3;/' -e 's/^  STREAMS: 2;/  STREAMS: 1;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 2 || { echo 'the sizes of the message model were not changed'; exit 1; }
	mv $@.tmp $@

# verifier of one model, with or without a fault switch set
# $(1) model source, $(2) output stem
define model_verifier
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(2).c $(1)
	gcc -O2 -mcx16 -o $(2) $(2).c -lpthread
endef

# $(1) model, $(2) its source
define model_run
$(MODEL_DIR)/$(1).pass: $(2)
	mkdir -p $(MODEL_DIR)
	rm -f $$@
	$(call model_verifier,$(2),$(MODEL_DIR)/$(1))
	/usr/bin/time -f 'wall %e s' timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	grep -E 'states, .* rules fired|^wall' $(MODEL_DIR)/$(1).log | tee $$@
endef

$(eval $(call model_run,hmb_messages,model/hmb_messages.m))
$(eval $(call model_run,hmb_messages_reuse,$(MODEL_DIR)/hmb_messages_reuse.m))
$(eval $(call model_run,hmb_pipeline,model/hmb_pipeline.m))

# each broken variant must fail with its own counterexample
# $(1) model source, $(2) fault switch, $(3) text expected in the error trace
define model_fault
$(MODEL_DIR)/faults/$(2).fail: $(1)
	mkdir -p $(MODEL_DIR)/faults
	rm -f $$@
	sed 's/^  $(2): false;/  $(2): true;/' $$< > $(MODEL_DIR)/faults/$(2).m
	grep -q '^  $(2): true;' $(MODEL_DIR)/faults/$(2).m
	$(call model_verifier,$(MODEL_DIR)/faults/$(2).m,$(MODEL_DIR)/faults/$(2))
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/faults/$(2) > $(MODEL_DIR)/faults/$(2).log 2>&1
	grep -A2 'error trace for the error' $(MODEL_DIR)/faults/$(2).log | grep -q '$(3)'
	grep -A2 'error trace for the error' $(MODEL_DIR)/faults/$(2).log | tee $$@

model-faults: $(MODEL_DIR)/faults/$(2).fail
endef

$(eval $(call model_fault,model/hmb_messages.m,FAULT_UPDATE_BLOCKS_AT_I,deadlock))
$(eval $(call model_fault,model/hmb_messages.m,FAULT_FREE_AT_DRAIN_END,host memory equals the map after drain))
$(eval $(call model_fault,model/hmb_messages.m,FAULT_KEEP_WINDOWS_ON_ENABLE,ring copies match the map))
$(eval $(call model_fault,model/hmb_messages.m,FAULT_UPDATE_UNSEEN_BY_READ,ring copies match the map))
$(eval $(call model_fault,model/hmb_messages.m,FAULT_PREFETCH_INTO_NEXT_WINDOW,one window holds a chunk))
$(eval $(call model_fault,model/hmb_messages.m,FAULT_LATE_ERROR_POISONS,POISON shows only slots in use))
$(eval $(call model_fault,$(MODEL_DIR)/hmb_messages_reuse.m,FAULT_REUSE_RELEASED_SLOT,a write of a released slot acts on a slot opened after the release))
$(eval $(call model_fault,model/hmb_pipeline.m,FAULT_NO_UPDATE_HOLD,lookup returned a stale entry))
$(eval $(call model_fault,model/hmb_pipeline.m,FAULT_UPDATE_FIRST,lookup returned a stale entry))

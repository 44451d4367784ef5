# Protocol models

# Runs outside CI. Every rule variant must fail with its own counterexample.

MODEL_DIR := build/model
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

# check that a model holds: name, source
define model_holds
	@echo "model: checking $(1)"
	@mkdir -p $(MODEL_DIR)
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(2)
	@$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  echo "model: $(1) FAILED (exit $$status), see $(MODEL_DIR)/$(1).log"; exit 1; fi
	@grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_DIR)/$(1).log | tail -1
	@grep -E 'cover ".*" hit' $(MODEL_DIR)/$(1).log || { echo "model: $(1) reported no cover hits"; exit 1; }
endef

# check that a rule variant fails: name, source, constants, value, expected message
define model_fails
	@echo "model: variant $(1) with $(3) = $(4) must fail with \"$(5)\""
	@mkdir -p $(MODEL_DIR)
	@sed $(foreach c,$(3),-e 's/^  $(c): .*;/  $(c): $(4);/') $(2) > $(MODEL_DIR)/$(1).m
	@$(foreach c,$(3),grep -q '^  $(c): $(4);' $(MODEL_DIR)/$(1).m || { echo "model: constant $(c) not found in $(2)"; exit 1; };)
	@rumur --quiet --threads 1 --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(5)' $(MODEL_DIR)/$(1).log; then \
	  echo "model: variant $(1) did not fail as expected (exit $$status), see $(MODEL_DIR)/$(1).log"; exit 1; fi
	@echo "model: variant $(1) failed as expected"
endef

.PHONY: model model-protocol model-pipeline model-variants

model: model-protocol model-pipeline model-variants
	@echo "model: all checks passed"

model-protocol:
	$(call model_holds,protocol,model/protocol.m)

model-pipeline:
	$(call model_holds,pipeline,model/pipeline.m)

model-variants:
	$(call model_fails,busy_from_launch,model/protocol.m,BUSY_FROM_START,false,cycle start while a cycle runs)
	$(call model_fails,no_margin,model/protocol.m,FLY_MARGIN,0,block dropped in steady operation)
	$(call model_fails,copy_write_slot,model/protocol.m,COPY_NEWEST_SLOT,false,command from a corrupted block)
	$(call model_fails,noreply_enabled_only,model/protocol.m,NOREPLY_ALL_MODULES,false,stale word in the status record)
	$(call model_fails,no_cycle_echo,model/protocol.m,CYCLE_MOD,1,frame of another cycle gathered)
	$(call model_fails,done_before_ready,model/pipeline.m,DONE_WITH_READY,false,good frame while the frame register is full)
	$(call model_fails,pass_without_drain,model/pipeline.m,PASS_WAITS_FOR_DRAIN,false,frame overwrites a no-reply word)
	$(call model_fails,dropped_frame_shifts_in,model/pipeline.m,WINDOW_GUARDS_FRAME,false,frame register changed before capture)
	$(call model_fails,freeze_at_frame,model/pipeline.m,FREEZE_AFTER_PASS,false,recorder shows an old frame as current)
	$(call model_fails,grant_gap_three,model/pipeline.m,GRANT_GAP,3,two users on a status-bank port in one cycle)
	$(call model_fails,cycle_ends_at_record_start,model/pipeline.m,CYCLE_ENDS_AFTER_COPY,false,record copy started while the previous one runs)
	$(call model_fails,one_bank_early_end,model/pipeline.m,CYCLE_ENDS_AFTER_COPY BANKS_ALTERNATE,false,write to the bank being read out)
	$(call model_fails,latency_limit_ten,model/pipeline.m,LATENCY_LIMIT,10,status latency over the limit)

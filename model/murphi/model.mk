# Murphi models of the ring and the channel pipeline

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_RUMUR = rumur --threads $(MODEL_THREADS) --quiet --deadlock-detection stuck
MODEL_CC = cc -O2 -mcx16

# Run one model variant: name, source model, sed edits of its constants
define model_run
	@echo "model $(1): generating"
	@sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@echo "model $(1): compiling"
	@$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { grep -v '^[[:space:]]*thread' $(MODEL_BUILD)/$(1).log | tail -40; echo "model $(1): FAIL"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$(1).log || { echo "model $(1): no result"; exit 1; }
	@echo "model $(1): pass, $$(grep 'states,' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# Run one broken variant, which must fail with the given message
define model_fail
	@echo "mutant $(1): generating"
	@sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@cmp -s $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m && { echo "mutant $(1): edit matched nothing"; exit 1; } || true
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "mutant $(1): FAIL, the model passed"; exit 1; fi
	@grep -q '$(4)' $(MODEL_BUILD)/$(1).log || { echo "mutant $(1): FAIL, other error"; tail -20 $(MODEL_BUILD)/$(1).log; exit 1; }
	@echo "mutant $(1): caught ($(4))"
endef

.PHONY: model model-mutants

model:
	@mkdir -p $(MODEL_BUILD)
	$(call model_run,ring_credits,ring_messages,)
	$(call model_run,ring_early,ring_messages,s/^  NODES: 5;/  NODES: 3;/;s/^  INJECT_GAP: 5;/  INJECT_GAP: 3;/;s/^  EARLY_GRANTS: false;/  EARLY_GRANTS: true;/)
	$(call model_run,ring_config,ring_messages,s/^  REUSES: 2;/  REUSES: 1;/;s/^  CONFIG_WRITES: false;/  CONFIG_WRITES: true;/)
	$(call model_run,channel_pipeline,channel_pipeline,)
	$(call model_run,credit_refill,credit_refill,)

# Check that every property can fail
model-mutants:
	@mkdir -p $(MODEL_BUILD)
	$(call model_fail,mutant_step_bits,ring_messages,s/^  STEP_MODULUS: 16;/  STEP_MODULUS: 1;/,forwarded beyond the granted credit)
	$(call model_fail,mutant_one_assembly,ring_messages,s/^  REUSES: 2;/  REUSES: 1;/;s/^  CONFIG_WRITES: false;/  CONFIG_WRITES: true;/;s/^  SHARED_ASSEMBLY: false;/  SHARED_ASSEMBLY: true;/,configuration part out of order)
	$(call model_fail,mutant_no_credit,ring_messages,s/^  INITIAL_CREDIT: 1;/  INITIAL_CREDIT: 0;/,deadlock)
	$(call model_fail,mutant_record_order,ring_messages,s/^  SLOTS: 1;/  SLOTS: 2;/;s/^  NODES: 5;/  NODES: 3;/;s/^  INJECT_GAP: 5;/  INJECT_GAP: 3;/;s/^  REUSES: 2;/  REUSES: 1;/;s/ch.pending\[0\]\./ch.pending[ch.pending_count - 1]./g,record out of order)
	$(call model_fail,mutant_inject_wait,ring_messages,s/assert waiting\[n\] < INJECT_GAP/assert waiting[n] < INJECT_GAP - 1/,pending token not injected)
	$(call model_fail,mutant_alternate_reads,channel_pipeline,s/^  OLDEST_FIRST: true;/  OLDEST_FIRST: false;/,rate below one beat a cycle)
	$(call model_fail,mutant_short_queue,channel_pipeline,s/^  DEPTH: 5;/  DEPTH: 4;/,descriptor queue overflow)
	$(call model_fail,mutant_loose_cut,channel_pipeline,s/^  STRICT_CUT: true;/  STRICT_CUT: false;/,output register overflow)
	$(call model_fail,mutant_short_settle,channel_pipeline,s/^  SETTLE: 10;/  SETTLE: 9;/,rate below one beat a cycle)
	$(call model_fail,mutant_one_slot,credit_refill,s/hit\[e\] := lanes\[e\].valid & lanes\[e\].slot = s;/hit[e] := lanes[e].valid \& lanes[1].slot = s;/,credit lost or doubled\|counter above the credits granted)
	$(call model_fail,mutant_twin_entries,credit_refill,s/lanes\[2\].slot := (lanes\[1\].slot + 1) % SLOTS;/lanes[2].slot := lanes[1].slot;/,credit lost or doubled\|counter above the credits granted)
	$(call model_fail,mutant_old_step_at_open,credit_refill,s/hit\[e\] := lanes\[e\].step = next_step(s);/hit[e] := slot_open[s] \& lanes[e].step = slot_step[s];/,credit lost or doubled\|counter above the credits granted)
	$(call model_fail,mutant_no_gap,credit_refill,s/^  CHECK_GAP: true;/  CHECK_GAP: false;/,take made a counter negative)
	$(call model_fail,mutant_no_initial,credit_refill,s/^  INITIAL_CREDIT: 1;/  INITIAL_CREDIT: 0;/,take made a counter negative)
	$(call model_fail,mutant_one_entry,credit_refill,s/^  & (first > 0 | second = 0)/  \& second = 0/,not hit)

# Murphi models of ordering and snoops

BUILD   ?= $(abspath $(CURDIR)/../build/murphi)
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
TIMEOUT ?= 300

MESSAGES := $(CURDIR)/wcb_messages.m
PIPELINE := $(CURDIR)/wcb_pipeline.m

# Run one variant: name, model, constant settings, expected result.
# The expected result is "pass" or a pattern that the error line must match
# (dots stand for spaces). A variant that times out or fails otherwise fails.
define run
	@mkdir -p $(BUILD)
	@echo "== $(1): $(3) (expect $(4))"
	@sed $(foreach kv,$(3),-e 's/^\(  $(firstword $(subst =, ,$(kv))) *:\).*;/\1 $(lastword $(subst =, ,$(kv)));/') $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --threads $(THREADS) --deadlock-detection off --colour off $(BUILD)/$(1).m -o $(BUILD)/$(1).c
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  summary=$$(grep -E "No error found|error\(s\) found|states, .* rules fired" $(BUILD)/$(1).log | tr -s '\t ' ' ' | tr '\n' ' '); \
	  reason=$$(grep -E "Assertion failed|liveness property|^\s+[a-zA-Z].*(order|lost|snoop|drain|free entry|ECO)" $(BUILD)/$(1).log | head -1 | tr -s '\t ' ' '); \
	  if [ $$rc -eq 124 ]; then verdict=FAIL; reason="timed out after $(TIMEOUT) s"; \
	  elif [ "$(4)" = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q "No error found" $(BUILD)/$(1).log; then verdict=ok; else verdict=FAIL; fi; \
	  elif [ $$rc -ne 0 ] && grep -q "error(s) found" $(BUILD)/$(1).log && grep -Eq "$(4)" $(BUILD)/$(1).log; then verdict=ok; \
	  else verdict=FAIL; fi; \
	  echo "$$verdict $(1) [$(3)] expect $(4): $$summary($$((end - start)) s) $$reason" | tee -a $(BUILD)/results.txt; \
	  [ $$verdict = ok ]
endef

.PHONY: all messages pipeline pipeline-base pipeline-eco clean

all: messages pipeline
	@echo "== summary"
	@cat $(BUILD)/results.txt
	@! grep -q "^FAIL" $(BUILD)/results.txt

pipeline: pipeline-base pipeline-eco

# message model: passing scenarios
messages:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt
	$(call run,msg_cross,$(MESSAGES),SCENARIO=1,pass)
	$(call run,msg_acquire_credit,$(MESSAGES),SCENARIO=2,pass)
	$(call run,msg_watermark,$(MESSAGES),SCENARIO=3,pass)
	$(call run,msg_mixed,$(MESSAGES),SCENARIO=4,pass)
	$(call run,msg_one_address,$(MESSAGES),SCENARIO=5,pass)

	$(call run,msg_cross_l2_waits,$(MESSAGES),SCENARIO=1 L2_WAITS_SNOOP=1,liveness.property)
	$(call run,msg_cross_snoop_over_hold,$(MESSAGES),SCENARIO=1 SNOOP_OVER_HOLD=1,order:.line.passed.a.fence)
	$(call run,msg_acquire_no_reserve,$(MESSAGES),SCENARIO=2 NO_RESERVE=1,liveness.property)
	$(call run,msg_watermark_no_stream_close,$(MESSAGES),SCENARIO=3 NO_STREAM_CLOSE=1,liveness.property)
	$(call run,msg_mixed_done_any_order,$(MESSAGES),SCENARIO=4 DONE_ANY_ORDER=1,fnc_done.out.of.order)
	$(call run,msg_one_address_ack_order,$(MESSAGES),SCENARIO=5 L2_ACK_ORDER=1,data:.older.store)

	$(call run,msg_fence_before_release,$(MESSAGES),SCENARIO=6,liveness.property)

# pipeline model, base revision
pipeline-base:
	@mkdir -p $(BUILD)
	$(call run,pipe_base,$(PIPELINE),ECO=0,pass)
	$(call run,pipe_base_lag,$(PIPELINE),ECO=0 SNOOP_LAG=1,pass)
	$(call run,pipe_base_bound,$(PIPELINE),ECO=0 CHECK_BOUND=1,pass)
	$(call run,pipe_base_no_window,$(PIPELINE),ECO=0 NO_WINDOW=1 CHECK_BOUND=1,not.drained.within.the.bound)
	$(call run,pipe_base_no_hit_mask,$(PIPELINE),ECO=0 NO_HIT_MASK=1,store.lost)
	$(call run,pipe_base_no_slot_bypass,$(PIPELINE),ECO=0 NO_SLOT_BYPASS=1,snoop.answered.before)
	$(call run,pipe_base_marker_ignores_waited,$(PIPELINE),ECO=0 MARKER_IGNORES_WAITED=1,marker.closed.a.line.of.a.later.epoch)
	$(call run,pipe_base_snoop_ignores_waited,$(PIPELINE),ECO=0 SNOOP_IGNORES_WAITED=1,snoop.marked.a.line.that.holds.only)

# pipeline model, ECO revision
pipeline-eco:
	@mkdir -p $(BUILD)
	$(call run,pipe_eco,$(PIPELINE),ECO=1,pass)
	$(call run,pipe_eco_close,$(PIPELINE),ECO=1 ECO_CLOSE=1,pass)
	$(call run,pipe_eco_lag,$(PIPELINE),ECO=1 SNOOP_LAG=1,pass)
	$(call run,pipe_eco_bound,$(PIPELINE),ECO=1 CHECK_BOUND=1,pass)
	$(call run,pipe_eco_lag_no_inflight,$(PIPELINE),ECO=1 SNOOP_LAG=1 ECO_NO_INFLIGHT=1,ECO:.a.store.younger)
	$(call run,pipe_eco_no_refusal,$(PIPELINE),ECO=1 ECO_NO_REFUSAL=1,ECO:.a.store.younger)
	$(call run,pipe_eco_marker_ignores_waited,$(PIPELINE),ECO=1 MARKER_IGNORES_WAITED=1,marker.closed.a.line.of.a.later.epoch)
	$(call run,pipe_eco_snoop_ignores_waited,$(PIPELINE),ECO=1 SNOOP_IGNORES_WAITED=1,snoop.marked.a.line.that.holds.only)

clean:
	rm -rf $(BUILD)

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300
OUT ?= ../build/model

MODELS := epc_protocol epc_pipeline

.PHONY: all fault clean $(MODELS) FORCE
all: $(MODELS)

$(OUT):
	@mkdir -p $@

# a verifier that reports an error, or runs past the limit, fails the target
$(MODELS): %: $(OUT)/%
	@echo "$*: checking"
	@status=0; timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1 || status=$$?; \
	grep -A2 'error trace for' $(OUT)/$*.log | sed -n '3s/^[[:space:]]*//p'; \
	sed -n '/^Status:/,$$p' $(OUT)/$*.log | grep -v '^$$'; \
	if [ $$status -eq 124 ]; then echo "$*: past the $(LIMIT) s limit"; fi; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL (log in $(OUT)/$*.log)"; exit 1; fi; \
	echo "$*: PASS"

$(OUT)/%: %.m | $(OUT)
	$(RUMUR) --quiet --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# Each fault breaks one rule of the design or the contract with a sed on a
# copy of its model, and the verifier must report the named violation.

protocol_no_error_flit_model := epc_protocol
protocol_no_error_flit_sed := /if r.aged then/,/enqueue_output/ s/enqueue_output(s, f);//
protocol_no_error_flit_expect := deadlock

protocol_ring_ok_in_sweep_model := epc_protocol
protocol_ring_ok_in_sweep_sed := s/    if phase = Run then/    if phase != Reset then/
protocol_ring_ok_in_sweep_expect := acknowledged descriptor kept

protocol_fabric_not_reset_model := epc_protocol
protocol_fabric_not_reset_sed := /^procedure core_reset/,/^end;/ s/    fabric_credits\[q\] := 0;//
protocol_fabric_not_reset_expect := credits conserved|credit returned to a full counter|credit buffer overflow|in reset or sweep

protocol_merger_unlocked_model := epc_protocol
protocol_merger_unlocked_sed := s/ & (!merger_locked | merger_slice = s)$$//
protocol_merger_unlocked_expect := embeddings interleaved on one egress port

protocol_over_limit_model := epc_protocol
protocol_over_limit_sed := s/  IN_FLIGHT: 1;/  IN_FLIGHT: 2;/
protocol_over_limit_expect := deadlock

protocol_age_before_last_flit_model := epc_protocol
protocol_age_before_last_flit_sed := s/  return embedding\[t\]\[s\].in_flight & embedding\[t\]\[s\].sent = MASK & !in_transit(t, s);/  return embedding[t][s].in_flight;/
protocol_age_before_last_flit_expect := error flit for an embedding that lost no flit|flit of an embedding not in flight|egress flit of an embedding not in flight|one context per embedding|deadlock

protocol_late_duplicate_model := epc_protocol
protocol_late_duplicate_sed := /^function late_duplicate/,/^end;/ s/  return !embedding.*/  return false;/
protocol_late_duplicate_expect := context owned by an embedding in flight|flit of an embedding not in flight

protocol_all_lost_model := epc_protocol
protocol_all_lost_sed := s/bit_count(embedding\[t\]\[s\].lost) < CONTRIBUTIONS - 1/bit_count(embedding[t][s].lost) < CONTRIBUTIONS/
protocol_all_lost_expect := deadlock

pipeline_release_on_closing_write_model := epc_pipeline
pipeline_release_on_closing_write_sed := s/context\[x\].closed & !context\[x\].released & context\[x\].outstanding = 0/context[x].closed \& !context[x].released \& context[x].closing_written/
pipeline_release_on_closing_write_expect := readout read of a row being written|readout value differs from the contributions sent|write-back into a freed or reallocated context|context freed with a write-back pending

pipeline_readout_ignores_priority_model := epc_pipeline
pipeline_readout_ignores_priority_sed := s/          elsif !acc_read\[p\] then/          elsif true then/
pipeline_readout_ignores_priority_expect := two reads of one staging bank in a cycle

pipeline_no_allocation_bypass_model := epc_pipeline
pipeline_no_allocation_bypass_sed := /decide_hit := allocated;/d
pipeline_no_allocation_bypass_expect := one context per embedding

FAULTS := protocol_no_error_flit protocol_ring_ok_in_sweep protocol_fabric_not_reset \
  protocol_merger_unlocked protocol_over_limit protocol_age_before_last_flit \
  protocol_late_duplicate protocol_all_lost pipeline_release_on_closing_write \
  pipeline_readout_ignores_priority pipeline_no_allocation_bypass

fault: $(FAULTS:%=$(OUT)/fault/%.found)

$(OUT)/fault/%.found: FORCE
	@mkdir -p $(OUT)/fault
	@sed '$($*_sed)' $($*_model).m > $(OUT)/fault/$*.m
	@if cmp -s $($*_model).m $(OUT)/fault/$*.m; then echo "$*: the sed changed nothing"; exit 1; fi
	@$(RUMUR) --quiet --threads $(THREADS) --output $(OUT)/fault/$*.c $(OUT)/fault/$*.m
	@$(CC) $(CFLAGS) -o $(OUT)/fault/$* $(OUT)/fault/$*.c -lpthread
	@if timeout $(LIMIT) $(OUT)/fault/$* > $(OUT)/fault/$*.log 2>&1; then echo "$*: FAIL, no violation reported"; exit 1; fi
	@if ! grep -q -E '$($*_expect)' $(OUT)/fault/$*.log; then echo "$*: FAIL, not the expected violation"; grep -A2 'error trace for' $(OUT)/fault/$*.log; exit 1; fi
	@echo "$*: violation found: $$(grep -A2 'error trace for' $(OUT)/fault/$*.log | sed -n '3s/^[[:space:]]*//p')"
	@grep -E '^(Rule|Startstate)' $(OUT)/fault/$*.log > $(OUT)/fault/$*.trace
	@touch $@

clean:
	rm -rf $(OUT)

# Murphi models of the message protocol and the slice pipeline

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_FLAGS = --deadlock-detection stuck --colour off

.PHONY: model model-faults

model: $(MODEL_BUILD)/protocol.log $(MODEL_BUILD)/pipeline.log

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) $(MODEL_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is kept only when the checker exits cleanly, so a failed run is
# repeated by the next make.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	$< > $@.partial 2>&1 || { grep -v 'thread [0-9]*: ' $@.partial | tail -60; exit 1; }
	grep -q 'No error found' $@.partial
	mv $@.partial $@
	grep -E 'states, .* rules fired' $@

# Faults that the models found. Each one is put back by a single constant and
# must still give its counterexample. One checker thread keeps the trace the
# shortest.
MODEL_FAULTS := \
  drain_done_on_enqueue \
  marker_passes_skid \
  late_stray_ack \
  fifo_one_short \
  credit_on_receipt \
  credits_advertised \
  filter_not_cleared \
  dir_write_keeps_filter \
  bypass_ignores_generation \
  dir_write_at_e4 \
  one_generation_bit \
  union_skips_stored

drain_done_on_enqueue.model := protocol
drain_done_on_enqueue.setting := DRAIN_DONE_ON_ENQUEUE: true
drain_done_on_enqueue.report := completion before every sharer was invalidated

marker_passes_skid.model := protocol
marker_passes_skid.setting := MARKER_PASSES_SKID: true
marker_passes_skid.report := write logged outside the epoch of its fence

late_stray_ack.model := protocol
late_stray_ack.setting := LATE_STRAY_ACK: true
late_stray_ack.report := completion before every sharer was invalidated

fifo_one_short.model := protocol
fifo_one_short.setting := FIFO_ONE_SHORT: true
fifo_one_short.report := spine FIFO overrun

credit_on_receipt.model := protocol
credit_on_receipt.setting := LINK_CREDITS: CREDIT_ON_RECEIPT
credit_on_receipt.report := flit sent to a full link buffer

credits_advertised.model := protocol
credits_advertised.setting := LINK_CREDITS: CREDIT_ADVERTISED
credits_advertised.report := invariant "no credit overflow" failed

filter_not_cleared.model := pipeline
filter_not_cleared.setting := FILTER_NOT_CLEARED: true
filter_not_cleared.report := write dropped as a repeat before its page and mask were logged in its epoch

dir_write_keeps_filter.model := pipeline
dir_write_keeps_filter.setting := DIR_WRITE_KEEPS_FILTER: true
dir_write_keeps_filter.report := write dropped as a repeat before its page and mask were logged in its epoch

bypass_ignores_generation.model := pipeline
bypass_ignores_generation.setting := BYPASS_IGNORES_GENERATION: true
bypass_ignores_generation.report := write dropped as a repeat before its page and mask were logged in its epoch

dir_write_at_e4.model := pipeline
dir_write_at_e4.setting := DIR_WRITE_AT_E4: true
dir_write_at_e4.report := write read a stale directory entry

one_generation_bit.model := pipeline
one_generation_bit.setting := GENERATION_BITS: 1
one_generation_bit.report := write dropped as a repeat before its page and mask were logged in its epoch

union_skips_stored.model := pipeline
union_skips_stored.setting := UNION_SKIPS_STORED: true
union_skips_stored.report := sharer union wrong

model-faults: $(foreach fault,$(MODEL_FAULTS),$(MODEL_BUILD)/fault_$(fault).log)

# The sed must change exactly one line, or the run would only repeat the
# checked model.
define model_fault_rule
$$(MODEL_BUILD)/fault_$(1).log: model/$$($(1).model).m | $$(MODEL_BUILD)
	sed 's/^  $$(firstword $$(subst :, ,$$($(1).setting))): .*;$$$$/  $$($(1).setting);/' $$< > $$(MODEL_BUILD)/fault_$(1).m
	test "$$$$(diff $$< $$(MODEL_BUILD)/fault_$(1).m | grep -c '^>')" = 1
	$$(RUMUR) $$(MODEL_FLAGS) --threads 1 --output $$(MODEL_BUILD)/fault_$(1).c $$(MODEL_BUILD)/fault_$(1).m
	$$(MODEL_CC) $$(MODEL_CFLAGS) -o $$(MODEL_BUILD)/fault_$(1).checker $$(MODEL_BUILD)/fault_$(1).c -lpthread
	! $$(MODEL_BUILD)/fault_$(1).checker > $$@.partial 2>&1
	grep -qF '$$($(1).report)' $$@.partial
	mv $$@.partial $$@
	grep -E '^(Startstate|Rule) .* fired' $$@
endef

$(foreach fault,$(MODEL_FAULTS),$(eval $(call model_fault_rule,$(fault))))

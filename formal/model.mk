MODEL_DIR := build/formal
MODEL_THREADS := 4
MODEL_CEX_THREADS := 1
MODEL_TIMEOUT := 600
MODEL_CFLAGS := -O2 -mcx16 -pthread

# park rule before DR-34 and DR-35, which the message model's counterexamples of findings 1 to 12 were found with
MODEL_FORMER_PARK := PARK_YIELDS_HELD=false,PARK_EXCHANGE=false,PARK_TO_RETRY=false,PARK_TO_ANY_RETRY=false,DRAIN_HEADS=0

# variant, source model, constant overrides
MODEL_RUNS := \
  messages:messages: \
  pipeline:pipeline: \
  pipeline_base:pipeline:ECO_T=0 \
  pipeline_reserve0:pipeline:RESERVE=0 \
  pipeline_t3:pipeline:ECO_T=3,TRK_SLOTS=3,RESERVE=0 \
  messages_park:messages:REQUESTS=8,STAMPS=3,TIE_BOUND=2 \
  ring:ring: \
  ring_short_ask:ring:ASK_WAIT=1,INJECT_BOUND=9,REQUEST_BOUND=22,RESPONSE_BOUND=16 \
  ring_park:ring:PARKING=true,INJECT_BOUND=13,RESPONSE_BOUND=21 \
  messages_dr34:messages:TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6 \
  messages_dr34_ties:messages:TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=5,STAMPS=3 \
  messages_retry2:messages:RETRY_DEPTH=2

# variant, source model, constant overrides, expected error
MODEL_CEX := \
  dr1_source_order:messages:$(MODEL_FORMER_PARK),BAD_SOURCE_ORDER=true:grant.differs.from.the.oldest-first.rule \
  dr3_first_come:messages:$(MODEL_FORMER_PARK),BAD_FIRST_COME_AS=true,REQUESTS=7,STAMPS=3:the.oldest.request.is.not.deflected.again.after.an.entry.freed \
  dr4_no_park:messages:$(MODEL_FORMER_PARK),BAD_NO_PARK=true,REQUESTS=6,STAMPS=3:every.request.can.drain \
  dr2_stale_oldest:pipeline:BAD_STALE_OLDEST=true:grant.differs.from.the.oldest-first.rule \
  dr6_no_mask:pipeline:BAD_GIVEN_UP_HEAD=true:grant.differs.from.the.oldest-first.rule \
  masked_bank:pipeline:BAD_MASKED_BANK=true:arrival.granted.within.the.reserve.ahead.of.an.older.request \
  write_bypass:pipeline:WRITE_BYPASS=false:macro.row.read.in.the.cycle.it.is.written \
  park_full:messages:$(MODEL_FORMER_PARK),PARK_DRAIN_FIRST=false,REQUESTS=7,STAMPS=3:every.request.can.drain \
  dr34_park_takes_held:messages:$(MODEL_FORMER_PARK),TIE_IS_MISS=true,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6:the.oldest.request.is.not.deflected.again.after.an.entry.freed \
  dr34_park_takes_held_no_tie:messages:$(MODEL_FORMER_PARK),PASS_BOUND=2,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6:the.oldest.request.is.not.deflected.again.after.an.entry.freed \
  dr34_rule_deadlock:messages:$(MODEL_FORMER_PARK),PARK_HELD_RULE=true,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=5,STAMPS=3:every.request.can.drain \
  dr35_rule_deadlock:messages:$(MODEL_FORMER_PARK),PARK_AFTER_GRANT=true,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=4,STAMPS=3:every.request.can.drain \
  dr35_park_starves_retry:messages:$(MODEL_FORMER_PARK),TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=5:the.oldest.request.is.not.passed.over.again.while.it.is.pending \
  park_drain_own_head:messages:DRAIN_HEADS=1,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=5:the.oldest.request.is.not.passed.over.again.while.it.is.pending \
  park_retry_own_ring:messages:PARK_TO_ANY_RETRY=false,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=5:every.request.can.drain \
  park_exchange_own_ring:messages:EXCHANGE_OWN_RING=true,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6:every.request.can.drain \
  park_no_yield:messages:PARK_YIELDS_HELD=false,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6:the.oldest.request.is.not.deflected.again.after.an.entry.freed \
  park_no_retry:messages:PARK_TO_RETRY=false,PARK_TO_ANY_RETRY=false,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6:every.request.can.drain \
  park_no_exchange:messages:PARK_EXCHANGE=false,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6:every.request.can.drain \
  park_no_drain_rule:messages:PARK_DRAIN_FIRST=false,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=6:every.request.can.drain \
  tie_is_miss:messages:TIE_IS_MISS=true,REQUESTS=8,STAMPS=3:the.oldest.request.is.not.deflected.again.after.an.entry.freed \
  tie_replaces_record:messages:BAD_TIE_REPLACES=true,TIE_BOUND=2,TRK_SLOTS=1,AS_ENTRIES=1,REQUESTS=5,STAMPS=3:the.oldest.request.loses.a.bounded.number.of.ties.to.the.recorded.request \
  no_mark:messages:$(MODEL_FORMER_PARK),MARKED_SLOT=false,FETCHES=false,REQUESTS=7,STAMPS=3:deadlock \
  ring_no_reservation:ring:RESERVATION=false:a.stop.with.a.waiting.flit.injects.within.its.bound \
  ring_request_wait:ring:BAD_RESPONSE_FIRST=true,BAD_NO_OWNER=true:the.request.holding.register.waits.within.its.bound \
  ring_response_wait:ring:BAD_NO_OWNER=true:the.response.holding.register.waits.within.its.bound \
  ring_park_reserved:ring:PARKING=true,BAD_PARK_RESERVED=true,PARK_LOOP=true,INJECT_BOUND=13,RESPONSE_BOUND=21:no.repeating.sequence.of.parks.holds.a.request.back

model_field = $(word $(2),$(subst :, ,$(subst ::,: :,$(1))))
model_sets = -e '' $(foreach s,$(subst $(model_comma), ,$(1)),-e 's/^  $(word 1,$(subst =, ,$(s))): .*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/')
model_comma := ,

model_expected = $(subst ., ,$(call model_field,$(filter $(1):%,$(MODEL_CEX)),4))

# the error that a verifier log reports, without its invariant or liveness wrapper
model_reported = awk '/^The following is the error trace for the error:$$/ { getline; getline; print; exit } /^\tliveness property ".*" violated:$$/ { print; exit }' $(1) | sed -e 's/^[[:space:]]*//' -e 's/^invariant "\(.*\)" failed$$/\1/' -e 's/^liveness property "\(.*\)" violated:$$/\1/'

.PHONY: model model-cex model-serial model-cex-serial

# one verifier at a time, because each one already runs four threads
model:
	$(MAKE) --no-print-directory -j1 -f formal/model.mk model-serial

model-cex:
	$(MAKE) --no-print-directory -j1 -f formal/model.mk model-cex-serial

model-serial: model-cex-serial $(foreach r,$(MODEL_RUNS),$(MODEL_DIR)/$(call model_field,$(r),1).pass)

model-cex-serial: $(foreach r,$(MODEL_CEX),$(MODEL_DIR)/cex_$(call model_field,$(r),1).found)

$(MODEL_DIR):
	mkdir -p $@

# generated model and verifier for each variant
define model_build
$(MODEL_DIR)/$(1): formal/$(2).m formal/model.mk | $(MODEL_DIR)
	sed $(call model_sets,$(3)) formal/$(2).m > $$@.m
	@for s in $(subst $(model_comma), ,$(3)); do grep -q "^  $$$${s%%=*}: $$$${s#*=};" $$@.m || { echo "constant $$$$s not set"; exit 1; }; done
	rumur --threads $(4) --output $$@.c $$@.m
	cc $(MODEL_CFLAGS) -o $$@ $$@.c
endef

# a counterexample search runs in one thread, so that its order and the error it reports are fixed
$(foreach r,$(MODEL_RUNS),$(eval $(call model_build,$(call model_field,$(r),1),$(call model_field,$(r),2),$(call model_field,$(r),3),$(MODEL_THREADS))))
$(foreach r,$(MODEL_CEX),$(eval $(call model_build,cex_$(call model_field,$(r),1),$(call model_field,$(r),2),$(call model_field,$(r),3),$(MODEL_CEX_THREADS))))

# a run passes only when the verifier itself reports no error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || { tail -n 40 $<.log; exit 1; }
	grep -q "No error found" $<.log
	touch $@

# a counterexample variant passes only when the verifier reports exactly its own error
$(MODEL_DIR)/cex_%.found: $(MODEL_DIR)/cex_%
	rm -f $@ $<.error
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; test $$? = 1 || { tail -n 20 $<.log; echo "cex_$*: no error reported"; exit 1; }
	grep -qx "	1 error(s) found[.]" $<.log || { echo "cex_$*: not exactly one error"; exit 1; }
	$(call model_reported,$<.log) > $<.error
	@test "$$(cat $<.error)" = "$(call model_expected,$*)" || { echo "cex_$*: expected \"$(call model_expected,$*)\", reported \"$$(cat $<.error)\""; exit 1; }
	@echo "cex_$*: reported \"$$(cat $<.error)\" as expected"
	touch $@

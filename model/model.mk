# MODEL CHECKING
# make model checks both Murphi models, then checks that every rule switch
# brings back its counterexample. It is not part of CI.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off --set-capacity 1000000000 \
	--deadlock-detection stuck
MODEL_CC = cc -O2 -mcx16

# switch, then the message its counterexample must print. Counterexamples
# run on one thread, so that the search is breadth first and each trace is
# the shortest one.
PROTOCOL_SWITCHES = \
	ANY_PENDING_BLOCKS:victim_erased_while \
	ERASE_BEFORE_MARKER:victim_erased_while \
	VICTIM_UNACKED:newest_data_of_every_LBA \
	NO_ACK_ON_REFUSE:deadlock \
	ACK_WAITS_ON_RSP:deadlock
VALIDITY_SWITCHES = \
	NO_PARITY_WAIT:another_segment\|parity_with_no_segment \
	NO_OUTSTANDING_CHECK:read_in_the_cycle \
	FREE_TAG_AT_READ:outstanding_tags_are_not_free \
	WAITING_MARKER_TAKES_END_SLOT:closed_without_its_end \
	STALE_END_RETURNS_CREDIT:FIFO_overflow\|room_for_every_accepted_response

.PHONY: model model-pass model-counterexamples

model: model-pass model-counterexamples

$(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) $< --output $@.c
	$(MODEL_CC) -o $@ $@.c -lpthread

# The validity model proves deadlock freedom in a run of its own, with single
# fb_cmp beats.
$(MODEL_BUILD)/validity_live: model/validity.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  PAIR_BEATS: *\)true;/\1false;/' -e 's/^\(  PROVE_LIVENESS: *\)false;/\1true; /' $< > $@.m
	@grep -q '^  PROVE_LIVENESS: *true;' $@.m && grep -q '^  PAIR_BEATS: *false;' $@.m \
	  || { echo "validity_live: switches not found in model/validity.m"; exit 1; }
	rumur $(RUMUR_FLAGS) $@.m --output $@.c
	$(MODEL_CC) -o $@ $@.c -lpthread

model-pass: $(MODEL_BUILD)/protocol $(MODEL_BUILD)/validity $(MODEL_BUILD)/validity_live
	@for m in protocol validity validity_live; do \
	  echo "model $$m"; \
	  /usr/bin/time -f "$$m: %e s" $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; \
	  tail -n 4 $(MODEL_BUILD)/$$m.log; \
	  grep -q "No error found" $(MODEL_BUILD)/$$m.log || { echo "model $$m FAILED"; exit 1; }; \
	done

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@for pair in $(PROTOCOL_SWITCHES:%=protocol:%) $(VALIDITY_SWITCHES:%=validity:%); do \
	  m=$${pair%%:*}; rest=$${pair#*:}; sw=$${rest%%:*}; want=$$(echo $${rest#*:} | tr _ ' '); \
	  v=$(MODEL_BUILD)/$${m}_$$sw; \
	  sed "s/^\(  $$sw: *\)false;/\1true; /" model/$$m.m > $$v.m; \
	  rumur $(RUMUR_FLAGS) --threads 1 $$v.m --output $$v.c && $(MODEL_CC) -o $$v $$v.c -lpthread || exit 1; \
	  $$v > $$v.log 2>&1; \
	  if grep -qE "$$want" $$v.log; then echo "$$m $$sw: counterexample found ($$want)"; \
	  else echo "$$m $$sw: expected counterexample missing"; exit 1; fi; \
	done

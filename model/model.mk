# MODEL CHECKING
# make model checks the Murphi models, then checks that every rule switch
# brings back its counterexample. It is not part of CI.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODELS = protocol validity hazard
RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off --set-capacity 1000000000 \
	--deadlock-detection stuck
MODEL_CC = cc -O2 -mcx16

# switch, then the message its counterexample must print. A switch may set
# one more constant of its model after an @. Counterexamples run on one
# thread, so that the search is breadth first and each trace is the shortest
# one.
PROTOCOL_SWITCHES = \
	ANY_PENDING_BLOCKS:victim_erased_while \
	ERASE_BEFORE_MARKER:victim_erased_while \
	ERASE_ON_END_ENTRY:victim_erased_while \
	VICTIM_UNACKED:newest_data_of_every_LBA \
	NO_ACK_ON_REFUSE:deadlock \
	ACK_WAITS_ON_RSP@ENTRIES=1:deadlock
VALIDITY_SWITCHES = \
	NO_PARITY_WAIT:another_segment\|parity_with_no_segment \
	NO_OUTSTANDING_CHECK:read_in_the_cycle \
	FREE_TAG_AT_READ:outstanding_tags_are_not_free \
	WAITING_MARKER_TAKES_END_SLOT:end_counts_do_not_add_up\|closed_without_its_end \
	STALE_END_RETURNS_CREDIT:FIFO_overflow\|room_for_every_accepted_response \
	END_COUNT_SKIPS_LAST:end_counts_do_not_add_up \
	END_COUNT_SKIPS_DECIDE:end_counts_do_not_add_up \
	END_MISSES_DECIDE:beat_beyond_its_records \
	GAP_WHILE_GAP_COMING:one_forced_gap_on_its_way

.PHONY: model model-pass model-counterexamples

model: model-pass model-counterexamples

$(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) $< --output $@.c
	$(MODEL_CC) -o $@ $@.c -lpthread

model-pass: $(MODELS:%=$(MODEL_BUILD)/%)
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  /usr/bin/time -f "$$m: %e s" $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; \
	  tail -n 4 $(MODEL_BUILD)/$$m.log; \
	  grep -q "No error found" $(MODEL_BUILD)/$$m.log || { echo "model $$m FAILED"; exit 1; }; \
	done

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@for pair in $(PROTOCOL_SWITCHES:%=protocol:%) $(VALIDITY_SWITCHES:%=validity:%); do \
	  m=$${pair%%:*}; rest=$${pair#*:}; sw=$${rest%%:*}; want=$$(echo $${rest#*:} | tr _ ' '); \
	  set=; case $$sw in *@*) set=$${sw#*@}; sw=$${sw%%@*};; esac; \
	  v=$(MODEL_BUILD)/$${m}_$$sw; \
	  sed "s/^\(  $$sw: *\)false;/\1true; /" model/$$m.m > $$v.m; \
	  grep -q "^  $$sw: *true;" $$v.m || { echo "$$m $$sw: switch not found"; exit 1; }; \
	  if [ -n "$$set" ]; then \
	    sed -i "s/^\(  $${set%%=*}: *\)[0-9]*;/\1$${set#*=};/" $$v.m; \
	    grep -q "^  $${set%%=*}: *$${set#*=};" $$v.m || { echo "$$m $$sw: $$set not set"; exit 1; }; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --threads 1 $$v.m --output $$v.c && $(MODEL_CC) -o $$v $$v.c -lpthread || exit 1; \
	  /usr/bin/time -f "%e s" $$v > $$v.log 2>&1; \
	  if grep -qE "$$want" $$v.log; then \
	    echo "$$m $$sw: counterexample found ($$want), $$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $$v.log), $$(tail -n 1 $$v.log)"; \
	  else echo "$$m $$sw: expected counterexample missing"; exit 1; fi; \
	done

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

# runs that must finish with no error
passes := messages_a0 messages_a1 pipeline_a0 pipeline_a1

# runs of the unfixed plan that must stop on the named check, on one thread so that the first error is always the same
misses := messages_credit messages_empty_clears messages_last_wins \
          pipeline_stale_hold pipeline_hu_over_b8 pipeline_underflow_open \
          pipeline_back_to_back

source_messages_a0 := messages
source_messages_a1 := messages
options_messages_a1 := A1_EVENT=true
source_messages_credit := messages
options_messages_credit := FREE_DEPTH=2 CREDIT_BOTH_PORTS=false
expect_messages_credit := free FIFO overflow
source_messages_empty_clears := messages
options_messages_empty_clears := EMPTY_CLEARS=true
expect_messages_empty_clears := no stranded queue
source_messages_last_wins := messages
options_messages_last_wins := A1_EVENT=true EVENT_WINS=false
expect_messages_last_wins := no stranded queue

source_pipeline_a0 := pipeline
source_pipeline_a1 := pipeline
options_pipeline_a1 := A1_EVENT=true
source_pipeline_stale_hold := pipeline
options_pipeline_stale_hold := HOLD_FORWARD=false
expect_pipeline_stale_hold := AD count is stale|out-of-range value into effective_count
source_pipeline_hu_over_b8 := pipeline
options_pipeline_hu_over_b8 := A1_EVENT=true B8_OVER_HU=false
expect_pipeline_hu_over_b8 := dequeue popped the wrong slot
source_pipeline_underflow_open := pipeline
options_pipeline_underflow_open := UNDERFLOW_SKIPS_OPEN=false
expect_pipeline_underflow_open := no copy-count underflow
source_pipeline_back_to_back := pipeline
options_pipeline_back_to_back := NUM_HANDLES=3 BACK_TO_BACK=true
expect_pipeline_back_to_back := dequeue popped|response carries the wrong copy
threads_pipeline_back_to_back := $(THREADS)

.PHONY: model clean
model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(passes)) $(addsuffix .miss,$(misses)))
	@echo "MODEL PASS: $(words $(passes)) runs clean, $(words $(misses)) unfixed runs stopped on their check"

$(BUILD):
	mkdir -p $@

# one verifier for each run, the options set in a copy of the source
define verifier
$(BUILD)/$(1).m: $(source_$(1)).m Makefile | $(BUILD)
	@cp $$< $$@.tmp
	@for setting in $(options_$(1)); do \
	  sed -i "s/^  $$$${setting%%=*}: .*;/  $$$${setting%%=*}: $$$${setting#*=};/" $$@.tmp || exit 1; \
	  grep -q "^  $$$${setting%%=*}: $$$${setting#*=};" $$@.tmp || { echo "MODEL FAIL: $(1) has no option $$$$setting"; exit 1; }; \
	done
	@mv $$@.tmp $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	@echo "rumur $(1)"
	@$(RUMUR) --quiet --deadlock-detection stuck --threads $(or $(threads_$(1)),$(if $(expect_$(1)),1,$(THREADS))) --output $$@.c $$<
	@$(CC) -O2 -mcx16 -o $$@ $$@.c -lpthread
endef
$(foreach run,$(passes) $(misses),$(eval $(call verifier,$(run))))

# a clean run has explored states and says so
$(BUILD)/%.pass: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $<.log | tail -1); \
	if [ $$status -eq 0 ] && grep -q "No error found" $<.log && [ "$${states:-0}" -gt 0 ]; then \
	  echo "PASS $*: $$(grep ' states, ' $<.log | tail -1 | sed 's/^[[:space:]]*//')"; touch $@; \
	elif [ $$status -eq 124 ]; then \
	  echo "FAIL $*: did not finish in $(LIMIT) s"; exit 1; \
	else \
	  echo "FAIL $*: see $<.log"; grep -A2 "error trace for" $<.log | tail -1; exit 1; \
	fi

# an unfixed run must stop on its own check, not on a time-out or another error
$(BUILD)/%.miss: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -A2 "error trace for" $<.log | grep -Eq "$(expect_$*)"; then \
	  echo "PASS $*: unfixed plan stops on \"$(expect_$*)\""; touch $@; \
	else \
	  echo "FAIL $*: expected \"$(expect_$*)\", exit $$status, see $<.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

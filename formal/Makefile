# ============================================================================
# Makefile
# Murphi runs of the level bank ordering models
# ============================================================================

BUILD   ?= ../build/formal
THREADS ?= 4
LIMIT   ?= 300

RUMUR   := rumur --deadlock-detection stuck --pack-state off --threads $(THREADS)
CC      := cc
CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs: model, constant settings, expected verifier line
# ----------------------------------------------------------------------------
RUNS := messages messages_buffer4 messages_threshold messages_last_level \
        messages_header messages_stall_pass messages_stall_input \
        pipeline pipeline_buffer4 pipeline_stagger pipeline_threshold pipeline_last_level \
        pipeline_header pipeline_stall_pass pipeline_stall_input pipeline_consumer

messages.model               := bank_messages
messages.set                 :=
messages.expect              := No error found

messages_buffer4.model       := bank_messages
messages_buffer4.set         := BUFFER=4
messages_buffer4.expect      := No error found

messages_threshold.model     := bank_messages
messages_threshold.set       := FIX_THRESHOLD=false
messages_threshold.expect    := contention buffer overflow

messages_last_level.model    := bank_messages
messages_last_level.set      := FIX_LAST_LEVEL=false BUFFER=4
messages_last_level.expect   := deadlock

messages_header.model        := bank_messages
messages_header.set          := HEADER_WAIT=0
messages_header.expect       := lane write reached its bank before an earlier updater write

messages_stall_pass.model    := bank_messages
messages_stall_pass.set      := HEADER_WAIT=1
messages_stall_pass.expect   := lane write reached its bank before an earlier updater write

messages_stall_input.model   := bank_messages
messages_stall_input.set     := HEADER_WAIT=2
messages_stall_input.expect  := lane write reached its bank before an earlier updater write

pipeline.model               := bank_pipeline
pipeline.set                 :=
pipeline.expect              := No error found

pipeline_buffer4.model       := bank_pipeline
pipeline_buffer4.set         := BUFFER=4 UPDATER_MAX=1
pipeline_buffer4.expect      := No error found

pipeline_stagger.model       := bank_pipeline
pipeline_stagger.set         := FIX_STAGGER=false
pipeline_stagger.expect      := No error found

pipeline_threshold.model     := bank_pipeline
pipeline_threshold.set       := FIX_THRESHOLD=false
pipeline_threshold.expect    := contention buffer overflow

pipeline_last_level.model    := bank_pipeline
pipeline_last_level.set      := FIX_LAST_LEVEL=false BUFFER=4 UPDATER_MAX=1
pipeline_last_level.expect   := buffered write waits with no dispatch

pipeline_header.model        := bank_pipeline
pipeline_header.set          := HEADER_WAIT=0
pipeline_header.expect       := lane write reached its bank before an earlier updater write

pipeline_stall_pass.model    := bank_pipeline
pipeline_stall_pass.set      := HEADER_WAIT=1
pipeline_stall_pass.expect   := lane write reached its bank before an earlier updater write

pipeline_stall_input.model   := bank_pipeline
pipeline_stall_input.set     := HEADER_WAIT=2
pipeline_stall_input.expect  := lane write reached its bank before an earlier updater write

pipeline_consumer.model      := bank_pipeline
pipeline_consumer.set        := CONSUMER_LIMIT=false
pipeline_consumer.expect     := dispatch made no progress

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: model clean
.SECONDEXPANSION:

model: $(RUNS:%=$(BUILD)/%.result)
	@cat $^

$(BUILD):
	mkdir -p $@

# A run passes when the verifier prints its expected line. A time-out, a
# failed build or any other outcome fails the run.
$(BUILD)/%.result: $$($$*.model).m Makefile | $(BUILD)
	cp $< $(BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\) *[^;]*;/\1 $$value;/" $(BUILD)/$*.m; \
	  grep -q "^  $$name *: $$value;" $(BUILD)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	done
	$(RUMUR) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; echo $$? > $(BUILD)/$*.status
	@status=$$(cat $(BUILD)/$*.status); \
	summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log); \
	if [ "$$status" = 124 ]; then \
	  echo "$*: FAIL, over the $(LIMIT) s limit"; exit 1; \
	elif [ "$($*.expect)" = "No error found" ] && [ "$$status" != 0 ]; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	elif [ "$($*.expect)" != "No error found" ] && [ "$$status" != 1 ]; then \
	  echo "$*: FAIL, expected a counterexample, see $(BUILD)/$*.log"; exit 1; \
	elif grep -q -F "$($*.expect)" $(BUILD)/$*.log; then \
	  echo "$*: $($*.expect), $$summary" > $@; \
	else \
	  echo "$*: FAIL, expected \"$($*.expect)\", see $(BUILD)/$*.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

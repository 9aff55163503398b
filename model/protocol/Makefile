BUILD ?= $(abspath ../../build/protocol_model)
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
THREADS ?= 2
LIMIT ?= 300

MODELS := messages pipeline pipeline_two_waiters
FAULTS := messages_fault1 messages_fault2 messages_fault3 messages_fault4 messages_fault5 messages_fault6 \
          pipeline_fault1 pipeline_fault2 pipeline_fault3 pipeline_fault4

.PHONY: model faults clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  log=$(BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$$name > $$log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tr -s ' \t' ' '); \
	  if [ $$status -eq 124 ]; then echo "$$name: FAIL, over $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAIL (exit $$status), see $$log"; exit 1; fi; \
	  echo "$$name: pass,$$states wall $$((end - start)) s"; \
	done

# Every fault must be caught with an error trace, not by a crash or the time limit.
faults: $(FAULTS:%=$(BUILD)/%)
	@for name in $(FAULTS); do \
	  log=$(BUILD)/$$name.log; \
	  timeout $(LIMIT) $(BUILD)/$$name > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace for' $$log; then \
	    echo "$$name: FAIL, fault not caught (exit $$status)"; exit 1; fi; \
	  echo "$$name: caught, $$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

# SOURCES AND VARIANTS
$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_two_waiters.m: pipeline.m | $(BUILD)
	sed 's/^  WAITERS: 1;/  WAITERS: 2;/' $< > $@
	grep -q '^  WAITERS: 2;' $@

$(BUILD)/messages_fault%.m: messages.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

$(BUILD)/pipeline_fault%.m: pipeline.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

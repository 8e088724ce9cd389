# Protocol models

RUMUR ?= rumur
CC ?= cc
BUILD := $(abspath $(CURDIR)/../../build)/model
THREADS := 4
CPUS ?= 0-3
LIMIT := 300

MODELS := messages pipeline

# The frame pulse without ing_swap loops on one state, so the message
# model looks for stuttering. The pipeline changes state every cycle.
messages_DEADLOCK := stuttering
pipeline_DEADLOCK := stuck

.PHONY: all clean $(MODELS:%=check-%)
.SECONDARY: $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier)

all: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "error: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier pinned, under the time limit, and accept only its own
# pass line.
$(MODELS:%=check-%): check-%: $(BUILD)/%.verifier
	@echo "checking $* (limit $(LIMIT) s, $(THREADS) threads)"
	@status=0; \
	timeout $(LIMIT) taskset -c $(CPUS) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(LIMIT) s"; exit 1; \
	fi; \
	grep -E "cover .* hit" $(BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	  echo "$*: FAIL (exit $$status), trace in $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: pass,$$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1)"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)

# Protocol models

MODELS ?= $(sort $(wildcard *.m))
BUILD ?= ../build/formal
TIMEOUT ?= 300
THREADS ?= 4

RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

NAMES := $(basename $(notdir $(MODELS)))
RESULTS := $(NAMES:%=$(BUILD)/%.result)

vpath %.m $(sort $(dir $(MODELS)))

# Run one model at a time because each verifier already uses THREADS threads.
.NOTPARALLEL:

.PHONY: all clean $(RESULTS)
.SECONDARY:

all: $(RESULTS)
	@failed=0; \
	for result in $(RESULTS); do \
	  cat $$result; \
	  grep -q ': PASS' $$result || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "models: FAIL"; exit 1; fi; \
	echo "models: PASS"

$(BUILD):
	mkdir -p $@

# Generate and compile the verifier
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# Run the verifier and keep its verdict
$(RESULTS): $(BUILD)/%.result: $(BUILD)/%.verifier
	@echo "model $*: running, limit $(TIMEOUT) s"
	@rm -f $@; \
	start=$$(date +%s); \
	status=0; \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(BUILD)/$*.log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  verdict="FAIL, time-out after $(TIMEOUT) s"; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  cause=$$(grep -A 2 'error trace for the error' $(BUILD)/$*.log | sed -n '3s/^[[:space:]]*//p'); \
	  verdict="FAIL, exit status $$status, $${cause:-no verdict in the log}"; \
	else \
	  verdict="PASS"; \
	fi; \
	echo "model $*: $$verdict, $${states:-unknown} states, $$seconds s, log $(BUILD)/$*.log" | tee $@

clean:
	rm -f $(NAMES:%=$(BUILD)/%.c) $(NAMES:%=$(BUILD)/%.verifier) $(NAMES:%=$(BUILD)/%.log) $(RESULTS)

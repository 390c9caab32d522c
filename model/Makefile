# ============================================================================
# Makefile
# Murphi protocol and pipeline model checks
# ============================================================================

MODELS  := cmc_messages cmc_pipeline
BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300

# FAULT=NAME sets the model switch NAME to false in every model that has it,
# so that the run prints the counterexample that the rule prevents. The
# default matches no switch.
FAULT   ?= NONE

RUMUR   := rumur
RFLAGS  := --threads $(THREADS) --deadlock-detection off
CC      := cc
CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.bin
	@echo "model $*: running (limit $(LIMIT) s)"
	timeout $(LIMIT) $(BUILD)/$*.bin > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v "states explored" $(BUILD)/$*.log | sed -n '/^Status:/,$$p'; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -v "states explored" $(BUILD)/$*.log | sed -n '/error trace for/,/End of the error trace/p' | grep -E "failed|^Rule"; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "model $*: FAIL, no verdict"; exit 1; }; \
	grep -Eq "^[[:space:]]*[1-9][0-9]* states," $(BUILD)/$*.log || { echo "model $*: FAIL, no states"; exit 1; }; \
	echo "model $*: PASS"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BUILD)/%.m: %.m FORCE | $(BUILD)
	sed -e 's/^\(  $(FAULT) *\): true;/\1: false;/' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

.PHONY: FORCE
FORCE:

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin

clean:
	rm -rf $(BUILD)

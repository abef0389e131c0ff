ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOURCE := $(ROOT)/model/murphi
BUILD := $(ROOT)/build/model

RUMUR ?= rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT ?= 300

# variant name, model, constant edits
VARIANTS := \
  messages:tl1_messages: \
  messages-final:tl1_messages:FINAL=true \
  pipeline:tl1_pipeline: \
  broken-reset-cancel:tl1_messages:CANCEL_ON_RESET=false \
  broken-early-credit:tl1_messages:EARLY_FILL_CREDIT=true \
  broken-forward-order:tl1_messages:SEPARATE_FORWARD=true \
  broken-bypass:tl1_pipeline:BYPASS_DEPTH=1 \
  broken-bypass-deep:tl1_pipeline:BYPASS_DEPTH=2 \
  broken-partner:tl1_pipeline:PARTNER_FROM_READ=true \
  broken-lookup-references:tl1_pipeline:REFERENCE_AT_LOOKUP=true

variant_model = $(word 2,$(subst :, ,$(filter $(1):%,$(VARIANTS))))
variant_edit = $(word 3,$(subst :, ,$(filter $(1):%,$(VARIANTS))))
BROKEN := $(filter broken-%,$(foreach variant,$(VARIANTS),$(firstword $(subst :, ,$(variant)))))

.PHONY: all messages pipeline broken check-rumur $(BROKEN)

all: messages pipeline

messages: $(BUILD)/messages.result $(BUILD)/messages-final.result

pipeline: $(BUILD)/pipeline.result

check-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "error: rumur not found; install the Debian package with 'apt-get install rumur'" >&2; \
	  exit 1; }

$(BUILD):
	mkdir -p $@

# the variant's source is the model with one constant changed
$(BUILD)/%.m: $(SOURCE)/tl1_messages.m $(SOURCE)/tl1_pipeline.m $(SOURCE)/Makefile | $(BUILD)
	@model=$(call variant_model,$*); edit="$(call variant_edit,$*)"; \
	test -n "$$model" || { echo "error: no variant $*" >&2; exit 1; }; \
	if [ -n "$$edit" ]; then \
	  name=$${edit%%=*}; value=$${edit#*=}; \
	  grep -q "^  $$name: " $(SOURCE)/$$model.m || { echo "error: no constant $$name" >&2; exit 1; }; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" $(SOURCE)/$$model.m > $@; \
	else \
	  cp $(SOURCE)/$$model.m $@; \
	fi

# one thread gives the shortest counterexample, the same on every run
$(BUILD)/broken-%.c: THREADS := 1

$(BUILD)/%.c: $(BUILD)/%.m | check-rumur
	$(RUMUR) --threads $(THREADS) --pack-state off --quiet --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a correct variant must report no error within the limit
$(BUILD)/%.result: $(BUILD)/%.checker
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E '^\s+[0-9]+ states,' $(BUILD)/$*.log | tail -1 | awk '{print $$1}'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, over $(LIMIT) s" | tee $@.failed; rm -f $@; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -E 'failed|violated|deadlock|Assertion|error' $(BUILD)/$*.log | head -3; \
	  echo "$*: FAIL, see $(BUILD)/$*.log" | tee $@.failed; rm -f $@; exit 1; \
	else \
	  echo "$*: pass, $$states states, $$((end - start)) s" | tee $@; \
	fi

# a broken variant is expected to fail: the target reports the error and exits non-zero
$(BROKEN): %: $(BUILD)/%.checker
	@echo "checking $@ (expected to fail)"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E 'failed|violated|deadlock|Assertion' $(BUILD)/$@.log | grep -v '^The following' | head -2; \
	grep -E '^\s+[0-9]+ states,' $(BUILD)/$@.log | tail -1; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: no error found, so the check has lost its power" | tee $(BUILD)/$@.outcome; exit 1; \
	fi; \
	echo "$@: failed as expected, trace in $(BUILD)/$@.log" | tee $(BUILD)/$@.outcome; exit 1

# runs every broken variant and passes only if each one fails
broken:
	@for variant in $(BROKEN); do \
	  rm -f $(BUILD)/$$variant.outcome; \
	  $(MAKE) --no-print-directory -f $(SOURCE)/Makefile $$variant; \
	  grep -q 'failed as expected' $(BUILD)/$$variant.outcome 2>/dev/null || exit 1; \
	done; \
	echo "every broken variant failed as expected"

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.checker

# ============================================================================
# Makefile : Murphi models of the poller protocol and update pipeline
# ============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
LIMIT   ?= 300

MODELS := txp_messages txp_pipeline

RUMUR_FLAGS := --threads $(THREADS) --pack-state off \
               --set-capacity 1000000000 --deadlock-detection stuttering
MODEL_CFLAGS := -O2 -mcx16

# Each variant turns on one switch of a model and must fail with the
# message given after the colon.
VARIANTS := \
  txp_messages.RELEASE_ANY_LOST:completion \
  txp_messages.STALE_BEFORE_LOST:lost.line.is.in.flight \
  txp_messages.NO_HORIZON:tables.stay.between \
  txp_messages.ACTIVATE_ACTIVE:queue.that.is.not.active \
  txp_pipeline.ACK_AT_WRITE:idle.queue \
  txp_pipeline.NO_RESERVATION:record.overflow \
  txp_pipeline.NO_READY_HOLD:configuration.slot.starved

.PHONY: all check variants clean
.SECONDARY:

all: check

# ----------------------------------------------------------------------------
# Checked models
# ----------------------------------------------------------------------------

check: $(MODELS:%=$(BUILD)/%.verifier)
	@for model in $(MODELS); do \
	  echo "== $$model"; \
	  timeout $(LIMIT) $(BUILD)/$$model.verifier > $(BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  tail -n 3 $(BUILD)/$$model.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$model: ran past $(LIMIT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$model.log; then \
	    grep -A 2 "error trace for" $(BUILD)/$$model.log; \
	    echo "FAIL $$model: see $(BUILD)/$$model.log"; exit 1; \
	  fi; \
	  echo "PASS $$model"; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Counterexample variants
# ----------------------------------------------------------------------------

variants: | $(BUILD)
	@for entry in $(VARIANTS); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  model=$${name%%.*}; switch=$${name#*.}; \
	  sed "s/^\( *$$switch *: *\)false;/\1true;/" $$model.m > $(BUILD)/$$name.m; \
	  if cmp -s $$model.m $(BUILD)/$$name.m; then \
	    echo "FAIL $$name: switch not found"; exit 1; \
	  fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $(BUILD)/$$name.verifier $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$name.verifier > $(BUILD)/$$name.log 2>&1; \
	  if grep -A 2 "error trace for" $(BUILD)/$$name.log | grep -q "$$message"; then \
	    echo "PASS $$name fails as expected"; \
	  else \
	    echo "FAIL $$name: expected an error matching '$$message'"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

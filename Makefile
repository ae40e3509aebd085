# ==============================================================================
# Makefile
# Build targets of the kajaani_txp block
# ==============================================================================

SHELL   := /bin/bash
BUILD   := build
LANES   ?= 16
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export THREADS LANES

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)

.PHONY: all synth FORCE

all: synth

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a touched file alone.
# $(call stamp,WORDS,FILES)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/kajaani_txp.v

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,LANES=$(LANES),$(RTL) $(SDC) tools/synth.tcl)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(RTL))

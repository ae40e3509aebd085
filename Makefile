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

.PHONY: all synth floorplan place picture FORCE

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

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

export LAYOUT_DIR := $(BUILD)/layout
export NETLIST

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl \
                     flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place:     $(LAYOUT_DIR)/2_place.odb

$(LAYOUT_DIR)/floorplan.sha: FORCE | $(NETLIST)
	$(call stamp,floorplan,$(FLOORPLAN_SCRIPTS) $(SDC) $(NETLIST))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	$(call lay_out,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/place.sha: FORCE | $(LAYOUT_DIR)/1_floorplan.odb
	$(call stamp,place,$(PLACE_SCRIPTS) $(SDC) $(LAYOUT_DIR)/1_floorplan.odb)

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/place.sha
	$(call lay_out,flow/place.tcl,$(LAYOUT_DIR)/2_place.log)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE ?= doc/images/placed.png

picture: $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(dir $(PICTURE))
	STAGE_DEF=$(LAYOUT_DIR)/2_place.def PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

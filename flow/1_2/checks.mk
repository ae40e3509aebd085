# ==============================================================================
# checks.mk
# Hold cells, insertion delay and power of 1.2
# ==============================================================================

SHELL      := /bin/bash
BUILD      ?= build
PYTHON_EXE ?= python3
FLOW_HOME  ?= /opt/orfs/flow

LAYOUT_1_2      ?= $(BUILD)/layout_1_2
FINAL_1_2       ?= $(BUILD)/final_1_2
HANDOFF_1_2     ?= $(BUILD)/handoff_1_2
SIGNOFF_OUT_1_2 ?= $(BUILD)/signoff_1_2

CHECKS_DIR       := $(BUILD)/checks_1_2
CHECKS_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_LIMITS    ?= signoff/kajaani_txp.limits.toml

.PHONY: hold_cells_1_1 hold_cells_1_2 hold_cells_cases insertion_1_2 insertion_cases \
        power_breakdown_1_1 power_breakdown_1_2 power_breakdown_cases

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

CHECKS_HOLD_BOUND ?= 80

# The ECO stage is named here when the 1.2 flow runs it.
CHECKS_STAGES_1_2 ?= cts route post_route

# Release 1.1 kept no lists. They are derived from the stage databases of 1.0
# (change 1.1 added no hold cell), and the table is held to the area of 1.1
# (176.40 um2 in run 26), so that a change in the derivation shows.
CHECKS_LISTS_1_1       := $(BUILD)/hold_cells_1_1
CHECKS_STAGES_1_1      := cts route eco
CHECKS_HOLD_BOUND_1_1  := 176.5

hold_cells_1_1:
	@mkdir -p $(CHECKS_DIR)
	rm -rf $(CHECKS_LISTS_1_1)
	set -o pipefail; $(PYTHON_EXE) scripts/hold_cells.py derive --layout $(BUILD)/layout --base 2_place \
		--stages cts=3_cts route=5_route eco=6_eco --out $(CHECKS_LISTS_1_1) \
		| tee $(CHECKS_DIR)/hold_lists_1_1.rpt
	set -o pipefail; $(PYTHON_EXE) scripts/hold_cells.py table --layout $(CHECKS_LISTS_1_1) \
		--stages $(CHECKS_STAGES_1_1) --def $(BUILD)/final_1_1/kajaani_txp.def \
		--lef $(CHECKS_CELL_LEFS) --bound $(CHECKS_HOLD_BOUND_1_1) | tee $(CHECKS_DIR)/hold_cells_1_1.rpt

hold_cells_1_2:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/hold_cells.py table --layout $(LAYOUT_1_2) \
		--stages $(CHECKS_STAGES_1_2) --def $(FINAL_1_2)/kajaani_txp.def \
		--lef $(CHECKS_CELL_LEFS) --bound $(CHECKS_HOLD_BOUND) | tee $(CHECKS_DIR)/hold_cells_1_2.rpt

# Each case folder holds the lists of the 1.2 stages, and a DEF of its own
# where the case is the DEF. Every case must be rejected.
hold_cells_cases:
	@for case in tests/cases/hold_cells/*/; do \
		case=$${case%/}; \
		def=$(BUILD)/final_1_1/kajaani_txp.def; \
		if [ -f $$case/kajaani_txp.def ]; then def=$$case/kajaani_txp.def; fi; \
		output=$$($(PYTHON_EXE) scripts/hold_cells.py table --layout $$case --stages cts route post_route \
			--def $$def --lef $(CHECKS_CELL_LEFS) --bound $(CHECKS_HOLD_BOUND)); \
		if [ $$? -ne 0 ] && grep -q '^HOLD CELLS FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done

# ------------------------------------------------------------------------------
# Insertion delay and crossing skew
# ------------------------------------------------------------------------------

CHECKS_INSERTION_BOUND ?= 5
CHECKS_CROSSINGS_1_1   := $(BUILD)/handoff_1_1/kajaani_txp_crossings

# $(call insertion,SS_AFTER,FF_AFTER,AFTER_NAME)
insertion = $(PYTHON_EXE) scripts/insertion_delay.py --bound $(CHECKS_INSERTION_BOUND) \
	--corner SS $(CHECKS_CROSSINGS_1_1)_SS.rpt $(1) --corner FF $(CHECKS_CROSSINGS_1_1)_FF.rpt $(2) \
	--before-name 1.1 --after-name $(3)

insertion_1_2:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(call insertion,$(HANDOFF_1_2)/kajaani_txp_crossings_SS.rpt,$(HANDOFF_1_2)/kajaani_txp_crossings_FF.rpt,1.2) \
		| tee $(CHECKS_DIR)/insertion_1_2.rpt

# 1.1 against itself must pass. Each case stands for the report of the corner
# at the end of its name, and must be rejected.
insertion_cases:
	@$(call insertion,$(CHECKS_CROSSINGS_1_1)_SS.rpt,$(CHECKS_CROSSINGS_1_1)_FF.rpt,1.1) > /dev/null \
		|| { echo "1.1 against itself does not pass"; exit 1; }
	@echo "passed as expected: 1.1 against itself"
	@for report in tests/cases/insertion/*.rpt; do \
		ss=$(CHECKS_CROSSINGS_1_1)_SS.rpt; ff=$(CHECKS_CROSSINGS_1_1)_FF.rpt; \
		case $$report in *_SS.rpt) ss=$$report;; *_FF.rpt) ff=$$report;; *) echo "no corner: $$report"; exit 1;; esac; \
		output=$$($(call insertion,$$ss,$$ff,case)); \
		if [ $$? -ne 0 ] && grep -q '^INSERTION DELAY FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$report ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
		else \
			echo "not rejected: $$report"; exit 1; \
		fi; \
	done

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# $(call power_breakdown,SIGNOFF_OUT,LISTS,STAGES)
power_breakdown = $(PYTHON_EXE) scripts/power_breakdown.py --signoff $(1) --hold-lists $(2) \
	--stages $(3) --limits $(CHECKS_LIMITS)

power_breakdown_1_1: hold_cells_1_1
	set -o pipefail; $(call power_breakdown,$(BUILD)/signoff_1_1,$(CHECKS_LISTS_1_1),$(CHECKS_STAGES_1_1)) \
		| tee $(CHECKS_DIR)/power_1_1.rpt

power_breakdown_1_2:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(call power_breakdown,$(SIGNOFF_OUT_1_2),$(LAYOUT_1_2),$(CHECKS_STAGES_1_2)) \
		| tee $(CHECKS_DIR)/power_1_2.rpt

# Two damaged copies of the 1.1 inputs: the instance table without the three
# clock gates, and a hold list that names the clock root buffer.
CHECKS_POWER_CASES := $(CHECKS_DIR)/power_cases

power_breakdown_cases: hold_cells_1_1
	@rm -rf $(CHECKS_POWER_CASES)
	@mkdir -p $(CHECKS_POWER_CASES)/gates_dropped/power $(CHECKS_POWER_CASES)/root_listed
	@awk -F'\t' '$$1 !~ /_gate\.u_cell$$/' $(BUILD)/signoff_1_1/power/instances.tsv \
		> $(CHECKS_POWER_CASES)/gates_dropped/power/instances.tsv
	@cp $(BUILD)/signoff_1_1/report.json $(CHECKS_POWER_CASES)/gates_dropped/
	@cp $(CHECKS_LISTS_1_1)/*.txt $(CHECKS_POWER_CASES)/root_listed/
	@echo clkbuf_0_clk_core >> $(CHECKS_POWER_CASES)/root_listed/hold_cells_eco.txt
	@for case in gates_dropped root_listed; do \
		signoff=$(BUILD)/signoff_1_1; lists=$(CHECKS_LISTS_1_1); \
		if [ $$case = gates_dropped ]; then signoff=$(CHECKS_POWER_CASES)/$$case; else lists=$(CHECKS_POWER_CASES)/$$case; fi; \
		output=$$($(call power_breakdown,$$signoff,$$lists,$(CHECKS_STAGES_1_1))); \
		if [ $$? -ne 0 ] && grep -q '^POWER BREAKDOWN FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done

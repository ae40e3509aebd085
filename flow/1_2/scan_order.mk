# ==============================================================================
# scan_order.mk
# Trial and cases of the 1.2 scan order
# ==============================================================================

SCAN_ORDER_DIR     := $(BUILD)/scan_order_trial
SCAN_ORDER_MARGINS ?= 5 20
SCAN_ORDER_SCRIPTS := flow/1_2/session.tcl flow/1_2/cts.tcl flow/1_2/repair.tcl flow/1_2/scan_order.tcl \
                      flow/1_2/scan_order_trial.tcl
SCAN_ORDER_STAGES  := $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/scan_chains.txt

# The stage of 1.2 without the reorder runs from a folder that holds every
# file of the stage but scan_order.tcl.
SCAN_ORDER_PLAIN := $(SCAN_ORDER_DIR)/plain

.PHONY: scan_order_trial scan_order_cases scan_order_stages

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The stages of 1.0 are read as built and never remade from here.
scan_order_stages:
	@for file in $(SCAN_ORDER_STAGES); do \
		[ -f $$file ] || { echo "scan order trial: $$file is missing (make place cts)"; exit 1; }; \
	done

# The trees of 1.0 rebuilt on its placement by the tree stage of 1.2, before
# any hold repair, and the tree stage of 1.0 with its hold cells.
$(SCAN_ORDER_DIR)/tree/3_clock.odb: flow/setup.tcl flow/1_2/clock_tree.tcl $(SDC) | scan_order_stages
	@mkdir -p $(@D)
	ln -sfn $(abspath $(LAYOUT_DIR)/2_place.odb) $(@D)/2_place.odb
	LAYOUT_DIR=$(@D) $(call lay_out,flow/1_2/clock_tree.tcl,$(@D)/3_clock.log)

$(SCAN_ORDER_DIR)/cts/3_clock.odb: | scan_order_stages
	@mkdir -p $(@D)
	ln -sfn $(abspath $(LAYOUT_DIR)/3_cts.odb) $@

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# $(call scan_order_tree,CASE,STATE,ROOT)
scan_order_tree = rm -rf $(SCAN_ORDER_DIR)/$(1)/$(2) && mkdir -p $(SCAN_ORDER_DIR)/$(1)/$(2) && \
	cp $(LAYOUT_DIR)/scan_chains.txt $(SCAN_ORDER_DIR)/$(1)/$(2)/ && \
	cp $(LAYOUT_DIR)/scan_chains.txt $(SCAN_ORDER_DIR)/$(1)/$(2)/scan_chains_placed.txt && \
	ln -sfn $(abspath $(SCAN_ORDER_DIR)/$(1)/3_clock.odb) $(SCAN_ORDER_DIR)/$(1)/$(2)/3_clock.odb && \
	cd $(3) && CORNER=SS LAYOUT_DIR=$(abspath $(SCAN_ORDER_DIR)/$(1)/$(2)) \
	$(call lay_out,flow/1_2/cts.tcl,$(abspath $(SCAN_ORDER_DIR)/$(1)/$(2)/3_tree.log))

# $(call scan_order_timing,FOLDER,CORNER,MARGIN,REPORT)
scan_order_timing = LAYOUT_DIR=$(1) CORNER=$(2) SCAN_ORDER_MARGIN=$(3) SCAN_ORDER_REPORT=$(1)/$(4).rpt \
	$(call lay_out,flow/1_2/scan_order_trial.tcl,$(1)/$(4).log)

# Each case goes through the tree stage of 1.2 once without the reorder and
# once with it. Every hold repair then runs in a session of its own.
# $(call scan_order_case,CASE)
define scan_order_case
	($(call scan_order_tree,$(1),before,$(SCAN_ORDER_PLAIN)))
	($(call scan_order_tree,$(1),after,$(CURDIR)))
	for state in before after; do \
		folder=$(SCAN_ORDER_DIR)/$(1)/$$state; \
		$(call scan_order_timing,$$folder,SS,,SS) || exit 1; \
		for margin in $(SCAN_ORDER_MARGINS); do \
			$(call scan_order_timing,$$folder,FF,$$margin,FF_$$margin) || exit 1; \
		done; \
	done
endef

$(SCAN_ORDER_PLAIN)/flow/1_2/cts.tcl: | scan_order_stages
	rm -rf $(SCAN_ORDER_PLAIN)
	mkdir -p $(SCAN_ORDER_PLAIN)/flow/1_2
	ln -sfn $(CURDIR)/constraints $(SCAN_ORDER_PLAIN)/constraints
	for file in $(filter-out flow/1_2/scan_order.tcl,$(wildcard flow/1_2/*.tcl)); do \
		ln -sfn $(CURDIR)/$$file $(SCAN_ORDER_PLAIN)/$$file; \
	done

# ------------------------------------------------------------------------------
# Trial
# ------------------------------------------------------------------------------

scan_order_trial: $(SCAN_ORDER_DIR)/tree/3_clock.odb $(SCAN_ORDER_DIR)/cts/3_clock.odb \
		$(SCAN_ORDER_PLAIN)/flow/1_2/cts.tcl $(SCAN_ORDER_SCRIPTS)
	$(call scan_order_case,tree)
	$(call scan_order_case,cts)
	for case in tree cts; do \
		python3 tests/scan/scan_check.py $(SCAN_ORDER_DIR)/$$case/after/3_tree.v \
			$(SCAN_ORDER_DIR)/$$case/after/scan_chains.txt --work $(SCAN_ORDER_DIR)/$$case/scan \
			> $(SCAN_ORDER_DIR)/$$case/scan_check.log || { cat $(SCAN_ORDER_DIR)/$$case/scan_check.log; exit 1; }; \
		tail -1 $(SCAN_ORDER_DIR)/$$case/scan_check.log; \
		SCAN_CASES_DIR=$(SCAN_ORDER_DIR)/$$case/scan_cases tests/cases/scan/run.sh \
			$(SCAN_ORDER_DIR)/$$case/after/3_tree.v $(SCAN_ORDER_DIR)/$$case/after/scan_chains.txt \
			> $(SCAN_ORDER_DIR)/$$case/scan_cases.log || { cat $(SCAN_ORDER_DIR)/$$case/scan_cases.log; exit 1; }; \
		tail -1 $(SCAN_ORDER_DIR)/$$case/scan_cases.log; \
	done
	for case in tree cts; do \
		for report in SS $(addprefix FF_,$(SCAN_ORDER_MARGINS)); do \
			echo "$$case $$report                              before      after"; \
			paste $(SCAN_ORDER_DIR)/$$case/before/$$report.rpt $(SCAN_ORDER_DIR)/$$case/after/$$report.rpt \
				| awk -F'\t' '{ count = split($$2, after, / +/); printf "  %s  %10s\n", $$1, after[count] }'; \
		done; \
	done | tee $(SCAN_ORDER_DIR)/summary.rpt

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# A chain list with two flip-flops of chain 3 exchanged no longer matches
# the netlist, and the reorder must stop on it.
SCAN_ORDER_CASE := $(SCAN_ORDER_DIR)/case_swapped

scan_order_cases: $(SCAN_ORDER_DIR)/tree/3_clock.odb $(SCAN_ORDER_SCRIPTS)
	rm -rf $(SCAN_ORDER_CASE)
	mkdir -p $(SCAN_ORDER_CASE)
	ln -sfn $(abspath $(SCAN_ORDER_DIR)/tree/3_clock.odb) $(SCAN_ORDER_CASE)/3_clock.odb
	awk '$$2 == 3 { held = $$10; $$10 = $$12; $$12 = held } { print }' $(LAYOUT_DIR)/scan_chains.txt \
		> $(SCAN_ORDER_CASE)/scan_chains_placed.txt
	@if (CORNER=SS LAYOUT_DIR=$(SCAN_ORDER_CASE) $(call lay_out,flow/1_2/cts.tcl,$(SCAN_ORDER_CASE)/3_tree.log)) \
			> /dev/null; then \
		echo "not rejected: chain list with two flip-flops of chain 3 exchanged"; exit 1; \
	fi
	@grep -m 1 'scan order: chain 3' $(SCAN_ORDER_CASE)/3_tree.log \
		|| { echo "stopped without its message: chain list with two flip-flops of chain 3 exchanged"; exit 1; }
	@echo "rejected as expected: chain list with two flip-flops of chain 3 exchanged"

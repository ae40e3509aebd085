# ==============================================================================
# checks.mk
# Own checks of release 1.7
# ==============================================================================

# 1.7 is a new layout in the floorplan of 1.5, so the checks of 1.5 apply as
# they stand and run in a sub-make on the folders and constraints of 1.7.
# Equivalence, the abstract and the port slack are held to 1.7's RTL and to
# 1.5's views.

CHECKS_1_7_DIR   ?= $(BUILD)/checks_1_7
SIGNOFF_OUT_1_7  ?= $(BUILD)/signoff_1_7
PICTURE_WORK_1_7 ?= $(BUILD)/picture_1_7

# Every check first brings the final views, the synthesized netlist and the
# sources up to date. Set empty to check the views as they stand.
CHECKS_1_7_INPUTS ?= final_1_7 $(NETLIST_1_7) $(SRC_1_7)/applied

STATED_SOURCES_1_7 ?= signoff/kajaani_txp.limits.toml signoff/kajaani_txp_1_7.toml
PROOF_RTL_1_7      ?= $(RTL_1_7)
PROOF_STAGES_1_7   ?= $(dir $(NETLIST_1_7))stages

# $(call on_1_7,TARGETS): targets of 1.5 on the views of 1.7. Each folder
# is named with a trailing /., so that the rules of 1.5 and 1.7 for the same
# file stay apart. The final GDS is taken as it stands, so that the sub-make
# never reaches a stage of the layout through the rules of 1.5.
on_1_7 = $(MAKE) --no-print-directory $(1) -o $(FINAL_1_7)/./kajaani_txp.gds \
	LAYOUT_1_5=$(LAYOUT_1_7)/. FINAL_1_5=$(FINAL_1_7)/. FINAL_1_5_STAGE=$(FINAL_1_7_STAGE) HANDOFF_1_5=$(HANDOFF_1_7)/. \
	NETLIST_1_5=$(NETLIST_1_7) CHECKS_1_5_DIR=$(CHECKS_1_7_DIR)/. CHECKS_1_5_INPUTS= SIGNOFF_OUT_1_5=$(SIGNOFF_OUT_1_7) \
	STATED_SOURCES_1_5='$(STATED_SOURCES_1_7)' PROOF_RTL_1_5='$(PROOF_RTL_1_7)' PROOF_STAGES_1_5=$(PROOF_STAGES_1_7) \
	PICTURE_WORK_1_5=$(PICTURE_WORK_1_7)/. FLOW_SDC_1_5=$(FLOW_SDC_1_7) SDC_1_5='$(SDC_1_7)' \
	CROSSING_SCRIPT_1_5=$(CROSSING_SCRIPT_1_7) CROSSING_SDC_1_5=$(CROSSING_SDC_1_7) \
	POST_ROUTE_SDC_DIR_1_5=$(dir $(FLOW_SDC_1_7)) PORT_SLACK_SDC_1_5=$(CROSSING_SDC_1_7)

CROSSING_SCRIPT_1_7 := scripts/crossing_report_1_7.tcl
CROSSING_SDC_1_7    := constraints_1_7/func.sdc

# Each of these is the target of 1.5 of the same name, _1_5 for _1_7.
CHECKS_1_7_FROM_1_5 := scan four_state four_state_cases slvt crossings insertion insertion_cases \
                       post_route_checked post_route_cases hold_cells hold_cells_cases ir_sources_check \
                       ir_sources_cases ir_estimate ir_estimate_cases spare_check spare_cases
CHECKS_1_7_VIEWS    := handoff_cases check_views check_views_cases

CHECKS_1_7 := equiv_1_7 equiv_cases_1_7 $(addsuffix _1_7,$(CHECKS_1_7_FROM_1_5)) crossing_cases_1_7 \
              utilization_figure_1_7 power_breakdown_1_7 power_breakdown_cases_1_7

# The list that make signoff runs. The power, IR and correlation checks read
# the sign-off output of 1.7, the abstract the abstract of 1.5, and the port
# slack the port tables of 1.5 (port_slack_1_5).
CHECKS_1_7_ALL = $(CHECKS_1_7) handoff_1_7 $(addsuffix _1_7,$(CHECKS_1_7_VIEWS)) abstract_1_7 abstract_cases_1_7 \
                 port_slack_1_7 port_slack_cases_1_7 picture_1_7 picture_cases_1_7 path_groups_1_7 \
                 correlation_1_7 correlation_estimates_1_7

.PHONY: $(CHECKS_1_7) $(addsuffix _1_7,$(CHECKS_1_7_VIEWS)) abstract_1_7 abstract_cases_1_7 port_slack_1_7 \
        port_slack_cases_1_7 correlation_1_7 correlation_estimates_1_7

# ------------------------------------------------------------------------------
# Checks of 1.5
# ------------------------------------------------------------------------------

$(addsuffix _1_7,$(CHECKS_1_7_FROM_1_5)): %_1_7: $(CHECKS_1_7_INPUTS)
	@$(call on_1_7,$*_1_5)

$(addsuffix _1_7,$(CHECKS_1_7_VIEWS)): %_1_7: $(HANDOFF_1_7_FILES)
	@$(call on_1_7,$*_1_5)

# ------------------------------------------------------------------------------
# Crossing cases
# ------------------------------------------------------------------------------

# The damaged cases of 1.0 and the ring node's core-state synchronizer cut
# from rst_core_n, at both corners. Each must fail on the row that its damage
# touches (the pattern after the colon, a dot for each space), and the report
# must pass without it.
CROSSING_CASES_1_7     := $(CHECKS_1_7_DIR)/crossing_cases
CROSSING_CASE_LIST_1_7 := tests/cases/crossing/half_cut.tcl:clk_core.to.clk_half:.no.register.pair \
                          tests/cases/crossing/half_gate_late.tcl:clk_core.to.clk_half.skew \
                          tests/cases/crossing/read_hold_cut.tcl:read_hold:.0.paths \
                          tests/cases/crossing_1_7/core_state_cut.tcl:rst_core_n:.no.bounded.path.into.u_ring_node.u_core_state_sync

# $(call crossing_session_1_7,CORNER,REPORT,LOG,CASE)
crossing_session_1_7 = ( $(if $(4),CROSSING_CASE=$(4)) CORNER=$(1) LAYOUT_DB=$(FINAL_DB_1_7) \
	LAYOUT_SPEF=$(FINAL_1_7)/kajaani_txp.spef CROSSING_SDC=$(CROSSING_SDC_1_7) CROSSING_REPORT=$(2) \
	$(call lay_out,$(CROSSING_SCRIPT_1_7),$(3)) ) > /dev/null

crossing_cases_1_7: $(CHECKS_1_7_INPUTS)
	@rm -rf $(CROSSING_CASES_1_7)
	@mkdir -p $(CROSSING_CASES_1_7)
	@for corner in $(CROSSING_CORNERS); do \
		$(call crossing_session_1_7,$$corner,$(CROSSING_CASES_1_7)/clean_$$corner.rpt,$(CROSSING_CASES_1_7)/clean_$$corner.log); \
		grep -q "^CROSSING REPORT PASS at $$corner" $(CROSSING_CASES_1_7)/clean_$$corner.rpt 2>/dev/null \
			|| { echo "could not run: the undamaged report fails at $$corner"; exit 1; }; \
	done
	@for corner in $(CROSSING_CORNERS); do \
		for entry in $(CROSSING_CASE_LIST_1_7); do \
			case=$${entry%%:*}; message=$${entry#*:}; \
			name=$$(basename $$case .tcl)_$$corner; \
			$(call crossing_session_1_7,$$corner,$(CROSSING_CASES_1_7)/$$name.rpt,$(CROSSING_CASES_1_7)/$$name.log,$$case); \
			if [ $$? -eq 0 ] || ! grep -q '^CROSSING REPORT FAIL' $(CROSSING_CASES_1_7)/$$name.rpt 2>/dev/null; then \
				echo "not rejected: $$case at $$corner"; exit 1; \
			fi; \
			grep -q "^FAIL $$message" $(CROSSING_CASES_1_7)/$$name.rpt \
				|| { echo "stopped for another reason: $$case at $$corner ($$(grep -m1 '^FAIL' $(CROSSING_CASES_1_7)/$$name.rpt))"; exit 1; }; \
			echo "rejected as expected: $$case at $$corner ($$(grep -m1 "^FAIL $$message" $(CROSSING_CASES_1_7)/$$name.rpt))"; \
		done; \
	done

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The outline of 1.5 is kept for the drop-in, so the share of the die that
# the cells and macros of 1.7 take is a figure, not a check. The table of
# 1.5 is printed without its verdict, and a missing figure fails.
utilization_figure_1_7: $(CHECKS_1_7_INPUTS)
	@mkdir -p $(CHECKS_1_7_DIR)
	@set -o pipefail; $(call on_1_7,utilization_1_5) > $(CHECKS_1_7_DIR)/utilization.log 2>&1; \
	awk '/^A_cells|^A_macro|^die of the DEF/ { print } \
		/^utilization of the die/ { sub(/ +at most.*/, ""); print; found = 1 } \
		END { if (!found) { print "UTILIZATION FIGURE FAIL: no figure in $(CHECKS_1_7_DIR)/utilization.log"; exit 1 } }' \
		$(CHECKS_1_7_DIR)/utilization.log | tee $(CHECKS_1_7_DIR)/utilization.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

PROOF_1_7_DIR         := $(CHECKS_1_7_DIR)/equiv
EQUIV_OLD_NETLIST_1_7 ?= $(SYNTH_1_6)/kajaani_txp.v

# The synthesized and the final netlist, spare cells included, against the
# RTL of 1.7
equiv_1_7: $(CHECKS_1_7_INPUTS)
	$(call prove_equal_1_4,$(PROOF_1_7_DIR)/synthesized,$(NETLIST_1_7),$(PROOF_STAGES_1_7),$(LANES),$(PROOF_RTL_1_7))
	$(call prove_equal_1_4,$(PROOF_1_7_DIR)/final,$(FINAL_1_7)/kajaani_txp.v,$(PROOF_STAGES_1_7),$(LANES),$(PROOF_RTL_1_7))

# The case of 1.5 (one AND2x2 of the final netlist turned into an OR2x2),
# and the synthesized netlist of 1.6, which lacks the repairs, against the
# RTL of 1.7
equiv_cases_1_7: $(CHECKS_1_7_INPUTS) $(EQUIV_OLD_NETLIST_1_7)
	@$(call on_1_7,equiv_cases_1_5)
	@mkdir -p $(PROOF_1_7_DIR)
	@status=0; $(call prove_equal_1_4,$(PROOF_1_7_DIR)/case_1_6,$(EQUIV_OLD_NETLIST_1_7),$(dir $(EQUIV_OLD_NETLIST_1_7))stages,$(LANES),$(PROOF_RTL_1_7)) \
		> $(PROOF_1_7_DIR)/case_1_6.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "not rejected: $(EQUIV_OLD_NETLIST_1_7) against the RTL of 1.7"; exit 1; \
	elif [ $$status -ne 1 ]; then \
		echo "could not run: no difference found and no proof (status $$status), see $(PROOF_1_7_DIR)/case_1_6.log"; exit 1; \
	fi; \
	echo "rejected as expected: $(EQUIV_OLD_NETLIST_1_7) against the RTL of 1.7 ($$(tail -n 1 $(PROOF_1_7_DIR)/case_1_6.log))"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power by cell group, hold cells apart, from the sign-off output of 1.7
STATED_POWER_1_7 := $(CHECKS_1_7_DIR)/stated_power.toml
POWER_CASES_1_7  := $(CHECKS_1_7_DIR)/power_cases

$(STATED_POWER_1_7): $(STATED_SOURCES_1_7) scripts/macro_power_1_4.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_1_4.py stated --stated $(STATED_SOURCES_1_7) --out $@

signoff_output_1_7 = for file in report.json power/instances.tsv; do \
		[ -s $(SIGNOFF_OUT_1_7)/$$file ] || { echo "could not run: no $(SIGNOFF_OUT_1_7)/$$file"; exit 1; }; \
	done

# $(call power_groups_1_7,SIGNOFF_OUT)
power_groups_1_7 = $(PYTHON_EXE) scripts/power_breakdown_1_4.py --signoff $(1) --hold-lists $(LAYOUT_1_7) \
	--stages $(HOLD_STAGES_1_5) --limits $(STATED_POWER_1_7)

power_breakdown_1_7: $(CHECKS_1_7_INPUTS) $(STATED_POWER_1_7)
	set -o pipefail; $(call power_groups_1_7,$(SIGNOFF_OUT_1_7)) | tee $(CHECKS_1_7_DIR)/power.rpt

# The instance table of 1.7 without the clock gates
power_breakdown_cases_1_7: $(CHECKS_1_7_INPUTS) $(STATED_POWER_1_7)
	@$(signoff_output_1_7)
	@rm -rf $(POWER_CASES_1_7)
	@mkdir -p $(POWER_CASES_1_7)/gates_dropped/power
	@awk -F'\t' '$$1 !~ /_gate\.u_cell$$/' $(SIGNOFF_OUT_1_7)/power/instances.tsv \
		> $(POWER_CASES_1_7)/gates_dropped/power/instances.tsv
	@cp $(SIGNOFF_OUT_1_7)/report.json $(POWER_CASES_1_7)/gates_dropped/
	@if cmp -s $(SIGNOFF_OUT_1_7)/power/instances.tsv $(POWER_CASES_1_7)/gates_dropped/power/instances.tsv; then \
		echo "could not run: gates_dropped left the instance table as it was"; exit 1; \
	fi
	@output=$$($(call power_groups_1_7,$(POWER_CASES_1_7)/gates_dropped)); \
	if [ $$? -ne 0 ] && grep -q '^POWER BREAKDOWN FAIL' <<< "$$output"; then \
		echo "rejected as expected: gates_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: gates_dropped"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The comparison of 1.6 and its cases (a pin edge moved by 1 nm, the last
# supply strap left out, a blank line added, the file absent), with the
# abstract of 1.5 as the reference. The abstract is also held to the hash
# of the released one, since a 1.5 rebuilt from changed inputs would give a
# reference of its own.
on_1_6_1_7 = $(MAKE) --no-print-directory $(1) HANDOFF_1_6=$(HANDOFF_1_7)/. HANDOFF_1_6_FROM=

ABSTRACT_HASHES_1_7 ?= runs/release_1_5.sha256

# $(call released_abstract_1_7,LEF)
define released_abstract_1_7
	expected=$$(awk '$$2 == "handoff_1_5/kajaani_txp.lef" { print $$1 }' $(ABSTRACT_HASHES_1_7)); \
	if [ -z "$$expected" ]; then \
		echo "ABSTRACT FAIL: no hash of handoff_1_5/kajaani_txp.lef in $(ABSTRACT_HASHES_1_7)"; exit 1; \
	fi; \
	actual=$$(sha256sum < $(1) | cut -d ' ' -f 1); \
	if [ "$$actual" != "$$expected" ]; then \
		echo "ABSTRACT FAIL: $(1) has sha256 $${actual:-none}, the released abstract of 1.5 $$expected"; exit 1; \
	fi; \
	echo "ABSTRACT PASS: $(1) has the sha256 of the released abstract of 1.5"
endef

abstract_1_7: $(HANDOFF_1_7)/kajaani_txp.lef $(HANDOFF_1_5)/kajaani_txp.lef
	@$(call on_1_6_1_7,abstract_1_6)
	@$(call released_abstract_1_7,$<)

abstract_cases_1_7: $(HANDOFF_1_7)/kajaani_txp.lef $(HANDOFF_1_5)/kajaani_txp.lef
	@$(call on_1_6_1_7,abstract_cases_1_6)
	@for case in pin_moved line_added; do \
		lef=$(HANDOFF_1_7)/abstract_cases/$$case.lef; \
		[ -s $$lef ] || { echo "could not run: no $$lef"; exit 1; }; \
		if output=$$($(call released_abstract_1_7,$$lef)); then \
			echo "not rejected by the released hash: $$case"; exit 1; \
		fi; \
		grep -q '^ABSTRACT FAIL: .* has sha256' <<< "$$output" \
			|| { echo "stopped for another reason: $$case ($$output)"; exit 1; }; \
		echo "rejected as expected by the released hash: $$case"; \
	done

# ------------------------------------------------------------------------------
# Port slack beside 1.5
# ------------------------------------------------------------------------------

# The table of 1.5 is a figure table too: a group is compared only when both
# releases have it, and a missing table, group or figure fails.
PORT_SLACK_1_7           := $(HANDOFF_1_7)/port_slack
PORT_SLACK_REFERENCE_1_7 ?= $(PORT_SLACK_1_5)
# The target that writes the reference tables, empty for tables that stand
PORT_SLACK_REFERENCE_INPUTS_1_7 ?= port_slack_1_5

# $(call port_slack_beside_1_5,REFERENCE_FOLDER)
define port_slack_beside_1_5
	for corner in SS FF; do \
		for file in $(1)/port_slack_$$corner.txt $(PORT_SLACK_1_7)/port_slack_$$corner.txt; do \
			[ -s $$file ] || { echo "PORT SLACK FAIL: no table $$file"; exit 1; }; \
		done; \
	done; \
	cat $(1)/port_slack_SS.txt $(1)/port_slack_FF.txt > $(PORT_SLACK_1_7)/reference.txt; \
	cat $(PORT_SLACK_1_7)/port_slack_SS.txt $(PORT_SLACK_1_7)/port_slack_FF.txt > $(PORT_SLACK_1_7)/release.txt; \
	awk 'NF != 3 || $$3 !~ /^-?[0-9.]+$$/ { print "PORT SLACK FAIL: unread line " FILENAME ": " $$0; bad = 1; next } \
		FNR == NR { before[$$1 " " $$2] = $$3; next } \
		{ key = $$1 " " $$2; seen[key] = 1; \
		  if (!(key in before)) { print "PORT SLACK FAIL: " key " has no figure of 1.5"; bad = 1; next } \
		  printf "%-14s %-5s %9.1f %9.1f %+8.1f\n", $$1, $$2, before[key], $$3, $$3 - before[key] } \
		END { for (key in before) if (!(key in seen)) { print "PORT SLACK FAIL: " key " has no figure of 1.7"; bad = 1 } \
		      if (bad) exit 1; print "PORT SLACK PASS: every group of 1.5 timed in 1.7" }' \
		$(PORT_SLACK_1_7)/reference.txt $(PORT_SLACK_1_7)/release.txt
endef

port_slack_1_7: $(CHECKS_1_7_INPUTS) $(PORT_SLACK_REFERENCE_INPUTS_1_7)
	@$(call on_1_7,port_slack_1_5)
	@echo "group          check      1.5 ps    1.7 ps  diff ps"
	@$(call port_slack_beside_1_5,$(PORT_SLACK_REFERENCE_1_7))

# The case of 1.5 (fetch outputs cut by a false path), and a table of 1.5
# without its fch_ready hold row, which must fail the comparison
port_slack_cases_1_7: $(CHECKS_1_7_INPUTS) $(PORT_SLACK_REFERENCE_INPUTS_1_7)
	@$(call on_1_7,port_slack_cases_1_5)
	@rm -rf $(PORT_SLACK_1_7)/case_reference && mkdir -p $(PORT_SLACK_1_7)/case_reference
	@cp $(PORT_SLACK_REFERENCE_1_7)/port_slack_SS.txt $(PORT_SLACK_1_7)/case_reference/
	@grep -v '^fch_ready ' $(PORT_SLACK_REFERENCE_1_7)/port_slack_FF.txt > $(PORT_SLACK_1_7)/case_reference/port_slack_FF.txt
	@if cmp -s $(PORT_SLACK_REFERENCE_1_7)/port_slack_FF.txt $(PORT_SLACK_1_7)/case_reference/port_slack_FF.txt; then \
		echo "could not run: no fch_ready row in $(PORT_SLACK_REFERENCE_1_7)/port_slack_FF.txt"; exit 1; \
	fi
	@if output=$$($(call port_slack_beside_1_5,$(PORT_SLACK_1_7)/case_reference)); then \
		echo "not rejected: fch_ready hold row missing from 1.5"; exit 1; \
	fi; \
	grep -q '^PORT SLACK FAIL: fch_ready hold has no figure of 1.5' <<< "$$output" \
		|| { echo "stopped for another reason: fch_ready hold row missing from 1.5"; echo "$$output" | tail -3; exit 1; }; \
	echo "rejected as expected: fch_ready hold row missing from 1.5 ($$(grep -m1 '^PORT SLACK FAIL' <<< "$$output"))"

# ------------------------------------------------------------------------------
# Correlation
# ------------------------------------------------------------------------------

# The session against sign-off's SPEF of 1.7 at every endpoint, and the
# estimate errors of hold at FF, for the margins that 1.7 took over from 1.5
on_correlation_1_7 = $(MAKE) --no-print-directory $(1) CORRELATION_1_5_DIR=$(BUILD)/correlation_1_7 \
	CORRELATION_1_5_DB=$(FINAL_DB_1_7) CORRELATION_1_5_SIGNOFF=$(SIGNOFF_OUT_1_7) FLOW_SDC_1_5=$(FLOW_SDC_1_7) \
	SDC_1_5='$(SDC_1_7)'

correlation_1_7:
	@$(call on_correlation_1_7,correlation_1_5)

correlation_estimates_1_7:
	@$(call on_correlation_1_7,correlation_estimates_1_5)

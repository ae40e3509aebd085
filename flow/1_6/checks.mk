# ==============================================================================
# checks.mk
# Own checks of release 1.6
# ==============================================================================

# Release 1.6 is the routed block of 1.5 with spare gates rewired in metal,
# so the checks of 1.5 run on its views with the scripts of 1.5, and four
# more hold it to what 1.5 issued: insertion delays, hold cells, feed points
# and spares. The correlation of 1.5 is not run again, because no cell moved
# and the session and its margins are those of 1.5.

# The ECO stage sets these. The same defaults here keep the prerequisites
# right whichever file make reads first.
ECO_1_6      ?= $(BUILD)/eco_1_6
FINAL_1_6    ?= $(BUILD)/final_1_6
FINAL_DB_1_6 ?= $(ECO_1_6)/kajaani_txp.odb

CHECKS_1_6_DIR  ?= $(BUILD)/checks_1_6
SIGNOFF_OUT_1_6 ?= $(BUILD)/signoff_1_6

# Every check first brings the final views up to date. Set empty to check
# the views as they stand.
CHECKS_1_6_INPUTS ?= final_1_6

# The session reads a stage as LAYOUT_DIR/STAGE.odb with STAGE.spef beside it.
DB_DIR_1_6   = $(patsubst %/,%,$(dir $(FINAL_DB_1_6)))
DB_STAGE_1_6 = $(basename $(notdir $(FINAL_DB_1_6)))

CHECKS_1_6 := scan_1_6 four_state_1_6 four_state_cases_1_6 slvt_1_6 \
              crossings_1_6 crossing_cases_1_6 insertion_1_6 insertion_cases_1_6 skew_1_6 skew_cases_1_6 \
              post_route_checked_1_6 post_route_cases_1_6 hold_cells_1_6 hold_cells_cases_1_6 \
              ir_sources_check_1_6 ir_sources_cases_1_6 utilization_1_6 utilization_cases_1_6 \
              power_breakdown_1_6 power_breakdown_cases_1_6 ir_estimate_1_6 ir_estimate_cases_1_6 \
              spare_check_1_6 spare_cases_1_6

# The list that make signoff runs. The equivalence, ECO, metal and timing
# checks come with the ECO stage, the displaced revisits and mutants with
# the function of 1.6.
CHECKS_1_6_ALL = equiv_1_6 equiv_cases_1_6 eco_cases_1_6 metal_check_1_6 metal_check_cases_1_6 eco_timing_1_6 \
                 eco_timing_cases_1_6 displaced_1_6 mutants_1_6 mutants_cases_1_6 \
                 $(CHECKS_1_6) handoff_1_6 handoff_cases_1_6 abstract_1_6 abstract_cases_1_6 check_views_1_6 \
                 check_views_cases_1_6 port_slack_1_6 port_slack_cases_1_6 picture_1_6 picture_cases_1_6 \
                 eco_picture_1_6 eco_picture_cases_1_6

.PHONY: $(CHECKS_1_6) crossing_reports_1_6

# ------------------------------------------------------------------------------
# Scan, reset state and SLVT share
# ------------------------------------------------------------------------------

# No flip-flop moved or joined a chain, so the chains of 1.5 stand. The copy
# without spare cells also drops the used spares, which lie on no scan path.
SCAN_CHAINS_1_6  ?= $(LAYOUT_1_5)/scan_chains.txt
SCAN_NETLIST_1_6 := $(CHECKS_1_6_DIR)/kajaani_txp_no_spares.v

scan_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	$(SPARE_FILTER_1_4) $(FINAL_1_6)/kajaani_txp.v $(SCAN_NETLIST_1_6)
	python3 scripts/scan_check_1_4.py $(SCAN_NETLIST_1_6) $(SCAN_CHAINS_1_6) --work $(CHECKS_1_6_DIR)/scan
	SCAN_CASES_DIR=$(CHECKS_1_6_DIR)/scan_cases scripts/scan_cases_1_4.sh $(SCAN_NETLIST_1_6) $(SCAN_CHAINS_1_6)

four_state_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	cp $(FINAL_1_6)/kajaani_txp.v $(CHECKS_1_6_DIR)/kajaani_txp_1_6.v
	scripts/four_state_1_4.sh $(CHECKS_1_6_DIR)/kajaani_txp_1_6.v

four_state_cases_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	@sed 's/\.Y(host_req_valid)/.Y()/' $(FINAL_1_6)/kajaani_txp.v > $(CHECKS_1_6_DIR)/undriven_1_6.v
	@if cmp -s $(FINAL_1_6)/kajaani_txp.v $(CHECKS_1_6_DIR)/undriven_1_6.v; then \
		echo "could not run: no driver of host_req_valid found in $(FINAL_1_6)/kajaani_txp.v"; exit 1; \
	fi
	@if scripts/four_state_1_4.sh $(CHECKS_1_6_DIR)/undriven_1_6.v > $(CHECKS_1_6_DIR)/four_state_case.log 2>&1; then \
		echo "not rejected: host_req_valid undriven"; exit 1; \
	fi
	@grep -q '^FOUR-STATE FAIL: [0-9]* cycles with an unknown control output' $(CHECKS_1_6_DIR)/four_state_case.log \
		|| { echo "could not run: see $(CHECKS_1_6_DIR)/four_state_case.log"; exit 1; }
	@echo "rejected as expected: host_req_valid undriven ($$(grep -m1 'FOUR-STATE' $(CHECKS_1_6_DIR)/four_state_case.log))"

slvt_1_6: $(CHECKS_1_6_INPUTS)
	python3 scripts/slvt_share.py $(FINAL_1_6)/kajaani_txp.v
	@if python3 scripts/slvt_share.py tests/cases/flow/slvt_heavy.v > /dev/null; then \
		echo "not rejected: tests/cases/flow/slvt_heavy.v"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/slvt_heavy.v"

# ------------------------------------------------------------------------------
# Crossing reports
# ------------------------------------------------------------------------------

CROSSING_CASES_1_6 := $(CHECKS_1_6_DIR)/crossing_cases

# $(call crossing_report_1_6,CORNER)
crossing_report_1_6 = $(CHECKS_1_6_DIR)/kajaani_txp_crossings_$(1).rpt

# $(call crossing_session_1_6,CORNER,REPORT,LOG,CASE)
crossing_session_1_6 = ( $(if $(4),CROSSING_CASE=$(4)) CORNER=$(1) LAYOUT_DB=$(FINAL_DB_1_6) \
	LAYOUT_SPEF=$(FINAL_1_6)/kajaani_txp.spef CROSSING_SDC=$(CROSSING_SDC_1_5) CROSSING_REPORT=$(2) \
	$(call lay_out,$(CROSSING_SCRIPT_1_5),$(3)) ) > /dev/null

# A report that ends on a verdict is kept, passing or failing, so that the
# delays can still be compared. One without a verdict is removed.
crossing_reports_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	@failed=0; \
	for corner in $(CROSSING_CORNERS); do \
		report=$(call crossing_report_1_6,$$corner); \
		rm -f $$report $$report.new; \
		$(call crossing_session_1_6,$$corner,$$report.new,$(CHECKS_1_6_DIR)/crossings_$$corner.log); \
		if grep -q '^CROSSING REPORT \(PASS\|FAIL\) at' $$report.new 2>/dev/null; then \
			mv $$report.new $$report; \
		else \
			echo "CROSSING REPORT FAIL at $$corner, no verdict (log $(CHECKS_1_6_DIR)/crossings_$$corner.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

crossings_1_6: crossing_reports_1_6
	@failed=0; \
	for corner in $(CROSSING_CORNERS); do \
		report=$(call crossing_report_1_6,$$corner); \
		sed -n -e '/^Constraints/p' -e '/^clock /,/^$$/p' -e '/^direction/,/^$$/p' -e '/^bound /,/^$$/p' -e '/^FAIL/p' \
			-e '/^CROSSING REPORT/p' $$report; \
		grep -q '^CROSSING REPORT PASS at' $$report || failed=1; \
	done; \
	exit $$failed

crossing_cases_1_6: $(CHECKS_1_6_INPUTS)
	@rm -rf $(CROSSING_CASES_1_6)
	@mkdir -p $(CROSSING_CASES_1_6)
	@for corner in $(CROSSING_CORNERS); do \
		for case in tests/cases/crossing/*.tcl; do \
			name=$$(basename $$case .tcl)_$$corner; \
			$(call crossing_session_1_6,$$corner,$(CROSSING_CASES_1_6)/$$name.rpt,$(CROSSING_CASES_1_6)/$$name.log,$$case); \
			if [ $$? -ne 0 ] && grep -q '^CROSSING REPORT FAIL' $(CROSSING_CASES_1_6)/$$name.rpt; then \
				echo "rejected as expected: $$case at $$corner ($$(grep -m1 '^FAIL' $(CROSSING_CASES_1_6)/$$name.rpt))"; \
			else \
				echo "not rejected: $$case at $$corner"; exit 1; \
			fi; \
		done; \
	done

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# The chip keeps the balance that it made for 1.5, so every mean and largest
# insertion delay must stay within 2 ps of the figures issued with 1.5.
INSERTION_ISSUED_1_6    ?= scripts/insertion_issued_1_6.txt
INSERTION_TOLERANCE_1_6 := 2
INSERTION_CASES_1_6     := tests/cases/insertion_1_6/cases.txt
clock_reports_1_6 = $(foreach corner,$(CROSSING_CORNERS),--corner $(corner) $(call crossing_report_1_6,$(corner)))

insertion_1_6: crossing_reports_1_6
	set -o pipefail; python3 scripts/insertion_match_1_6.py check --issued $(INSERTION_ISSUED_1_6) \
		--tolerance $(INSERTION_TOLERANCE_1_6) $(clock_reports_1_6) | tee $(CHECKS_1_6_DIR)/insertion.rpt

insertion_cases_1_6: crossing_reports_1_6
	python3 scripts/insertion_match_1_6.py cases --issued $(INSERTION_ISSUED_1_6) \
		--tolerance $(INSERTION_TOLERANCE_1_6) $(clock_reports_1_6) --cases $(INSERTION_CASES_1_6) \
		--work $(CHECKS_1_6_DIR)/insertion_cases

# The clock limits of specification section 9: skew at most 80 ps in each
# clock and either way on every crossing pair, with the insertion limits.
SKEW_CASES_1_6 := tests/cases/skew_1_6/cases.txt

skew_1_6: crossing_reports_1_6
	set -o pipefail; python3 scripts/clock_limits_1_5.py check $(clock_reports_1_6) | tee $(CHECKS_1_6_DIR)/clock_limits.rpt

skew_cases_1_6: crossing_reports_1_6
	python3 scripts/clock_limits_1_5.py cases $(clock_reports_1_6) --cases $(SKEW_CASES_1_6) \
		--work $(CHECKS_1_6_DIR)/skew_cases

# ------------------------------------------------------------------------------
# Post-route sessions
# ------------------------------------------------------------------------------

# Every mode at FF against the threshold of 1.5 and at SS against 0, each in
# a session of its own.
# $(call post_route_checks_1_6,THRESHOLD,MODES,NAME)
define post_route_checks_1_6
	failed=0; \
	for corner in FF SS; do \
		limit=$(1); [ $$corner = SS ] && limit=0; \
		for mode in $(2); do \
			name=$(CHECKS_1_6_DIR)/$(3)_$${corner}_$$mode; \
			rm -f $$name.rpt; \
			( CORNER=$$corner HOLD_THRESHOLD=$$limit POST_ROUTE_STAGE=$(DB_STAGE_1_6) \
				POST_ROUTE_SDC=constraints_1_4/$$mode.sdc POST_ROUTE_REPORT=$$name.rpt \
				STAGE_SCRIPT=$(POST_ROUTE_CHECK) $(LAYOUT_1_5_VARS) LAYOUT_DIR=$(DB_DIR_1_6) \
				$(call lay_out,flow/1_4/stage.tcl,$$name.log) ) > /dev/null; \
			status=$$?; \
			verdict=$$(grep -h '^POST-ROUTE' $$name.rpt 2>/dev/null); \
			if [ -z "$$verdict" ]; then verdict="POST-ROUTE FAIL no verdict in $$name.rpt"; fi; \
			echo "$$verdict"; \
			if [ $$status -ne 0 ] || [[ "$$verdict" == *FAIL* ]]; then failed=1; fi; \
		done; \
	done; \
	exit $$failed
endef

post_route_checked_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	@$(call post_route_checks_1_6,$(HOLD_THRESHOLD_1_5),func shift,eco)

# A mode without a constraint file must fail, and the 1.6 database must
# fail against 20 ps at FF, since hold repair of 1.5 aimed at 1.5 ps only.
post_route_cases_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	@if ( $(call post_route_checks_1_6,$(HOLD_THRESHOLD_1_5),absent,case_absent) ) > /dev/null; then \
		echo "not rejected: the mode absent, without constraints_1_4/absent.sdc"; exit 1; \
	fi
	@echo "rejected as expected: the mode absent, without constraints_1_4/absent.sdc"
	@if ( $(call post_route_checks_1_6,20,func,case_20ps) ) > $(CHECKS_1_6_DIR)/case_20ps.log; then \
		echo "not rejected: the 1.6 database against 20 ps at FF"; exit 1; \
	fi
	@message=$$(grep -h -m1 'POST-ROUTE FAIL .* hold endpoints below 20 ps at FF' $(CHECKS_1_6_DIR)/case_20ps.log); \
	if [ -z "$$message" ]; then \
		echo "could not run: no hold endpoint counted below 20 ps, see $(CHECKS_1_6_DIR)/case_20ps.log"; exit 1; \
	fi; \
	echo "rejected as expected: the 1.6 database against 20 ps at FF ($$message)"

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

HOLD_LISTS_1_6 := $(foreach stage,$(HOLD_STAGES_1_5),$(LAYOUT_1_5)/hold_cells_$(stage).txt)

# $(call hold_cells_1_6,COMMAND,OPTIONS)
hold_cells_1_6 = $(PYTHON_EXE) scripts/hold_cells_1_6.py $(1) --reference $(FINAL_1_5)/kajaani_txp.def \
	--def $(FINAL_1_6)/kajaani_txp.def --lists $(HOLD_LISTS_1_6) $(2)

hold_cells_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	set -o pipefail; $(call hold_cells_1_6,check) | tee $(CHECKS_1_6_DIR)/hold_cells.rpt

# The last hold cell of the lists moved one site, one size larger, flipped,
# copied under a new name and removed
hold_cells_cases_1_6: $(CHECKS_1_6_INPUTS)
	@rm -rf $(CHECKS_1_6_DIR)/hold_cells_cases
	@$(call hold_cells_1_6,cases,--work $(CHECKS_1_6_DIR)/hold_cells_cases)

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

# The straps of 1.5 stand, so the DEF of 1.6 must give the feed points of 1.5.
IR_SOURCES_1_6       ?= $(IR_SOURCES_1_5)
IR_SOURCES_STRAP_1_6 := $(CHECKS_1_6_DIR)/strap_moved.def
IR_SOURCES_POINT_1_6 := $(CHECKS_1_6_DIR)/point_moved.toml

# $(call feed_points_1_6,DEF,COMMITTED,NAME)
define feed_points_1_6
	mkdir -p $(CHECKS_1_6_DIR); \
	python3 scripts/ir_sources_1_5.py $(1) $(CHECKS_1_6_DIR)/power_sources_$(3).toml \
		|| { echo "IR SOURCES FAIL: no feed points from $(1)"; exit 1; }; \
	grep -v '^#' $(2) > $(CHECKS_1_6_DIR)/power_sources_$(3).committed \
		|| { echo "IR SOURCES FAIL: no feed points in $(2)"; exit 1; }; \
	grep -v '^#' $(CHECKS_1_6_DIR)/power_sources_$(3).toml > $(CHECKS_1_6_DIR)/power_sources_$(3).points; \
	if ! cmp -s $(CHECKS_1_6_DIR)/power_sources_$(3).committed $(CHECKS_1_6_DIR)/power_sources_$(3).points; then \
		diff $(CHECKS_1_6_DIR)/power_sources_$(3).committed $(CHECKS_1_6_DIR)/power_sources_$(3).points | head -12; \
		echo "IR SOURCES FAIL: $(2) differs from the feed points of $(1)"; \
		exit 1; \
	fi; \
	echo "IR SOURCES PASS: $(2) matches the feed points of $(1) ($$(grep -c '\["M7"' $(CHECKS_1_6_DIR)/power_sources_$(3).points) points)"
endef

ir_sources_check_1_6: $(CHECKS_1_6_INPUTS)
	@$(call feed_points_1_6,$(FINAL_1_6)/kajaani_txp.def,$(IR_SOURCES_1_6),1_6)

# The DEF of 1.6 with one M7 strap moved by 1 um, and the list with its first
# feed point moved by 1 um
ir_sources_cases_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	@python3 scripts/strap_moved_1_4.py $(FINAL_1_6)/kajaani_txp.def $(IR_SOURCES_STRAP_1_6)
	@if ( $(call feed_points_1_6,$(IR_SOURCES_STRAP_1_6),$(IR_SOURCES_1_6),strap_moved) ) \
		> $(CHECKS_1_6_DIR)/ir_sources_strap.log 2>&1; then \
		echo "not rejected: $(IR_SOURCES_STRAP_1_6)"; exit 1; \
	fi
	@grep -q '^IR SOURCES FAIL: .* differs from' $(CHECKS_1_6_DIR)/ir_sources_strap.log \
		|| { echo "could not run: see $(CHECKS_1_6_DIR)/ir_sources_strap.log"; exit 1; }
	@echo "rejected as expected: $(IR_SOURCES_STRAP_1_6) ($$(grep -m1 '^IR SOURCES FAIL' $(CHECKS_1_6_DIR)/ir_sources_strap.log))"
	@rm -f $(IR_SOURCES_STRAP_1_6)
	@perl -pe 'if (!$$done && s/^(\s*\["M7", [0-9.]+, )([0-9.]+)\]/sprintf("%s%.3f]", $$1, $$2 + 1)/e) { $$done = 1 }' \
		$(IR_SOURCES_1_6) > $(IR_SOURCES_POINT_1_6)
	@if cmp -s $(IR_SOURCES_1_6) $(IR_SOURCES_POINT_1_6); then \
		echo "could not run: no feed point in $(IR_SOURCES_1_6)"; exit 1; \
	fi
	@if ( $(call feed_points_1_6,$(FINAL_1_6)/kajaani_txp.def,$(IR_SOURCES_POINT_1_6),point_moved) ) \
		> $(CHECKS_1_6_DIR)/ir_sources_point.log 2>&1; then \
		echo "not rejected: $(IR_SOURCES_POINT_1_6)"; exit 1; \
	fi
	@grep -q '^IR SOURCES FAIL: .* differs from' $(CHECKS_1_6_DIR)/ir_sources_point.log \
		|| { echo "could not run: see $(CHECKS_1_6_DIR)/ir_sources_point.log"; exit 1; }
	@echo "rejected as expected: $(IR_SOURCES_POINT_1_6) ($$(grep -m1 '^IR SOURCES FAIL' $(CHECKS_1_6_DIR)/ir_sources_point.log))"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

UTILIZATION_CASES_1_6 := $(CHECKS_1_6_DIR)/utilization_cases

utilization_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(CHECKS_1_6_DIR)
	set -o pipefail; $(call utilization_table_1_5,$(NETLIST_1_5),$(FINAL_1_6)/kajaani_txp.def) \
		| tee $(CHECKS_1_6_DIR)/utilization.rpt

# The DEF of 1.6 with its die one row pair taller, and the netlist with 720
# more flip-flops
utilization_cases_1_6: $(CHECKS_1_6_INPUTS)
	@rm -rf $(UTILIZATION_CASES_1_6)
	@mkdir -p $(UTILIZATION_CASES_1_6)
	@perl -pe 's/^(DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+)(-?\d+)/$$1 . ($$2 + 540)/e' \
		$(FINAL_1_6)/kajaani_txp.def > $(UTILIZATION_CASES_1_6)/die_taller.def
	@perl -pe 'if (/^endmodule/) { print "  DFFHQNx1_ASAP7_75t_R extra_$$_ ();\n" for 1 .. 720 }' \
		$(NETLIST_1_5) > $(UTILIZATION_CASES_1_6)/cells_added.v
	@for input in die_taller.def:$(FINAL_1_6)/kajaani_txp.def cells_added.v:$(NETLIST_1_5); do \
		if cmp -s $(UTILIZATION_CASES_1_6)/$${input%%:*} $${input#*:}; then \
			echo "could not run: $${input%%:*} equals $${input#*:}"; exit 1; \
		fi; \
	done
	@for entry in "die_taller:$(NETLIST_1_5):$(UTILIZATION_CASES_1_6)/die_taller.def:exceeds the derived rectangle" \
	              "cells_added:$(UTILIZATION_CASES_1_6)/cells_added.v:$(FINAL_1_6)/kajaani_txp.def:of the die, above"; do \
		IFS=: read -r name netlist def message <<< "$$entry"; \
		output=$$($(call utilization_table_1_5,$$netlist,$$def)); \
		if [ $$? -ne 0 ] && grep -q "^FAIL .*$$message" <<< "$$output" && grep -q '^UTILIZATION FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$name ($$(grep -m1 "^FAIL .*$$message" <<< "$$output"))"; \
		else \
			echo "not rejected: $$name"; exit 1; \
		fi; \
	done
	@rm -f $(UTILIZATION_CASES_1_6)/die_taller.def

# ------------------------------------------------------------------------------
# Power and IR drop estimate
# ------------------------------------------------------------------------------

# These read the sign-off output of 1.6, so they run after its sign-off.
STATED_SOURCES_1_6 ?= signoff/kajaani_txp.limits.toml signoff/kajaani_txp_1_6.toml
STATED_POWER_1_6   := $(CHECKS_1_6_DIR)/stated_power.toml
POWER_CASES_1_6    := $(CHECKS_1_6_DIR)/power_cases

$(STATED_POWER_1_6): $(STATED_SOURCES_1_6) scripts/macro_power_1_4.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_1_4.py stated --stated $(STATED_SOURCES_1_6) --out $@

signoff_output_1_6 = for file in report.json power/instances.tsv; do \
		[ -s $(SIGNOFF_OUT_1_6)/$$file ] || { echo "could not run: no $(SIGNOFF_OUT_1_6)/$$file"; exit 1; }; \
	done

# $(call power_groups_1_6,SIGNOFF_OUT)
power_groups_1_6 = $(PYTHON_EXE) scripts/power_breakdown_1_4.py --signoff $(1) --hold-lists $(LAYOUT_1_5) \
	--stages $(HOLD_STAGES_1_5) --limits $(STATED_POWER_1_6)

# $(call macro_power_1_6,SIGNOFF_OUT)
macro_power_1_6 = $(PYTHON_EXE) scripts/macro_power_1_4.py compare --release 1.5 $(SIGNOFF_OUT_1_5) \
	--release 1.6 $(1) --stated $(STATED_SOURCES_1_6)

# Power by cell group, hold cells apart, and by macro instance beside 1.5
power_breakdown_1_6: $(CHECKS_1_6_INPUTS) $(STATED_POWER_1_6)
	set -o pipefail; $(call power_groups_1_6,$(SIGNOFF_OUT_1_6)) | tee $(CHECKS_1_6_DIR)/power.rpt
	set -o pipefail; $(call macro_power_1_6,$(SIGNOFF_OUT_1_6)) | tee $(CHECKS_1_6_DIR)/macro_power.rpt

# The instance table of 1.6 without the clock gates, and without its first
# macro
power_breakdown_cases_1_6: $(CHECKS_1_6_INPUTS) $(STATED_POWER_1_6)
	@$(signoff_output_1_6)
	@rm -rf $(POWER_CASES_1_6)
	@mkdir -p $(POWER_CASES_1_6)/gates_dropped/power $(POWER_CASES_1_6)/macro_dropped/power
	@awk -F'\t' '$$1 !~ /_gate\.u_cell$$/' $(SIGNOFF_OUT_1_6)/power/instances.tsv \
		> $(POWER_CASES_1_6)/gates_dropped/power/instances.tsv
	@awk -F'\t' '!dropped && $$2 ~ /^fakeram/ { dropped = 1; next } { print }' $(SIGNOFF_OUT_1_6)/power/instances.tsv \
		> $(POWER_CASES_1_6)/macro_dropped/power/instances.tsv
	@cp $(SIGNOFF_OUT_1_6)/report.json $(POWER_CASES_1_6)/gates_dropped/
	@cp $(SIGNOFF_OUT_1_6)/report.json $(POWER_CASES_1_6)/macro_dropped/
	@for case in gates_dropped macro_dropped; do \
		if cmp -s $(SIGNOFF_OUT_1_6)/power/instances.tsv $(POWER_CASES_1_6)/$$case/power/instances.tsv; then \
			echo "could not run: $$case left the instance table as it was"; exit 1; \
		fi; \
	done
	@output=$$($(call power_groups_1_6,$(POWER_CASES_1_6)/gates_dropped)); \
	if [ $$? -ne 0 ] && grep -q '^POWER BREAKDOWN FAIL' <<< "$$output"; then \
		echo "rejected as expected: gates_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: gates_dropped"; exit 1; \
	fi
	@output=$$($(call macro_power_1_6,$(POWER_CASES_1_6)/macro_dropped)); \
	if [ $$? -ne 0 ] && grep -q '^MACRO POWER FAIL' <<< "$$output"; then \
		echo "rejected as expected: macro_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: macro_dropped"; exit 1; \
	fi

ir_estimate_1_6: $(STATED_POWER_1_6)
	set -o pipefail; $(call ir_drop_estimate_1_5,$(SIGNOFF_OUT_1_6),$(STATED_POWER_1_6)) | tee $(CHECKS_1_6_DIR)/ir_estimate.rpt

# A report without the ir check, and the stated power of the specification
# alone, which has none for the wide macro
ir_estimate_cases_1_6: $(STATED_POWER_1_6)
	@$(signoff_output_1_6)
	@rm -rf $(POWER_CASES_1_6)/ir_missing
	@mkdir -p $(POWER_CASES_1_6)/ir_missing/power
	@cp $(SIGNOFF_OUT_1_6)/power/instances.tsv $(POWER_CASES_1_6)/ir_missing/power/
	@jq 'del(.checks.ir)' $(SIGNOFF_OUT_1_6)/report.json > $(POWER_CASES_1_6)/ir_missing/report.json
	@output=$$($(call ir_drop_estimate_1_5,$(POWER_CASES_1_6)/ir_missing,$(STATED_POWER_1_6))); \
	if [ $$? -ne 0 ] && grep -q '^IR ESTIMATE FAIL' <<< "$$output"; then \
		echo "rejected as expected: ir_missing ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: ir_missing"; exit 1; \
	fi
	@grep -qP '\tfakeram7_256x256\t' $(SIGNOFF_OUT_1_6)/power/instances.tsv \
		|| { echo "could not run: no fakeram7_256x256 in $(SIGNOFF_OUT_1_6)/power/instances.tsv"; exit 1; }
	@output=$$($(call ir_drop_estimate_1_5,$(SIGNOFF_OUT_1_6),signoff/kajaani_txp.limits.toml)); \
	if [ $$? -ne 0 ] && grep -q '^FAIL no stated power .*fakeram7_256x256' <<< "$$output"; then \
		echo "rejected as expected: wide_unstated ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: wide_unstated"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The list of 1.6 holds the spares left free, and every spare of 1.5 is
# either on it or named as used. The places and tie nets come from the list
# that placement of 1.5 wrote.
SPARE_LIST_1_6     ?= $(FINAL_1_6)/spares.csv
SPARES_USED_1_6    ?= $(ECO_1_6)/spares_used.csv
SPARE_WORK_1_6     := $(CHECKS_1_6_DIR)/spare_check
SPARE_CHECK_1_6     = python3 scripts/spare_check_1_6.py $(FINAL_1_6)/kajaani_txp.def $(SPARE_LIST_1_6) \
	--used $(SPARES_USED_1_6) --reference $(SPARE_LIST_1_5)

spare_check_1_6: $(CHECKS_1_6_INPUTS)
	@mkdir -p $(SPARE_WORK_1_6)
	$(SPARE_CHECK_1_6) --distances $(SPARE_WORK_1_6)/spare_distances.txt

# A used spare listed again, a free one left out, a free one moved by 1 um,
# and a free one named as used while still tied
spare_cases_1_6: $(CHECKS_1_6_INPUTS)
	@rm -rf $(SPARE_WORK_1_6)/cases
	python3 tests/cases/spares_1_6/run.py $(FINAL_1_6)/kajaani_txp.def $(SPARE_LIST_1_6) \
		--used $(SPARES_USED_1_6) --reference $(SPARE_LIST_1_5) --work $(SPARE_WORK_1_6)/cases

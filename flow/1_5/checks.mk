# ==============================================================================
# checks.mk
# Own checks of release 1.5
# ==============================================================================

# The checks of 1.4 on the final views of 1.5, each with its damaged cases,
# and three of its own: the feed points of the new grid, the clock targets
# of specification section 9 in place of 1.1's insertion delays, and the die
# against its cells and macros. The netlist, macros and constraints are those
# of 1.4, so its scripts run unchanged. The power and IR checks read the
# sign-off output of 1.5, so they run after its sign-off.

CHECKS_1_5_DIR   ?= $(BUILD)/checks_1_5
FINAL_DB_1_5      = $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).odb
HOLD_STAGES_1_5  ?= cts route post_route
HOLD_BOUND_1_5   ?= 80
SIGNOFF_OUT_1_5  ?= $(BUILD)/signoff_1_5

# Every check first brings the final views, the synthesized netlist and the
# sources up to date. Set empty to check the views as they stand, which
# leaves the layout folders untouched.
CHECKS_1_5_INPUTS ?= final_1_5 $(NETLIST_1_5) $(WIDE_SRC)/applied

CHECKS_1_5 := equiv_1_5 equiv_cases_1_5 scan_1_5 four_state_1_5 four_state_cases_1_5 slvt_1_5 \
              crossings_1_5 crossing_cases_1_5 insertion_1_5 insertion_cases_1_5 \
              post_route_checked_1_5 post_route_cases_1_5 hold_cells_1_5 hold_cells_cases_1_5 \
              ir_sources_check_1_5 ir_sources_cases_1_5 utilization_1_5 utilization_cases_1_5 \
              power_breakdown_1_5 power_breakdown_cases_1_5 ir_estimate_1_5 ir_estimate_cases_1_5

.PHONY: $(CHECKS_1_5) crossing_reports_1_5 ir_sources_1_5

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

PROOF_1_5_DIR    := $(CHECKS_1_5_DIR)/equiv
PROOF_RTL_1_5    ?= $(WIDE_RTL)
PROOF_STAGES_1_5 ?= $(SYNTH_1_4)/stages

# The final netlist, spare cells included, against the RTL of 1.4. The
# synthesized netlist is that of 1.4, which equiv_1_4 proves.
equiv_1_5: $(CHECKS_1_5_INPUTS)
	$(call prove_equal_1_4,$(PROOF_1_5_DIR)/final,$(FINAL_1_5)/kajaani_txp.v,$(PROOF_STAGES_1_5),$(LANES),$(PROOF_RTL_1_5))

# The final netlist with its first AND2x2 outside the scan output gates and
# the spares turned into an OR2x2 must not be proved equal.
equiv_cases_1_5: $(CHECKS_1_5_INPUTS)
	@work=$(PROOF_1_5_DIR)/case_final; \
	rm -rf $$work && mkdir -p $$work; \
	perl -pe 'if (!$$done && s/^(\s*)AND2x2_ASAP7_75t_R (?!scan_out_gate_|spare_)/$$1OR2x2_ASAP7_75t_R /) { $$done = 1 }' \
		$(FINAL_1_5)/kajaani_txp.v > $$work/and_to_or.v; \
	if cmp -s $(FINAL_1_5)/kajaani_txp.v $$work/and_to_or.v; then \
		echo "could not run: no AND2x2_ASAP7_75t_R cell in $(FINAL_1_5)/kajaani_txp.v"; exit 1; \
	fi; \
	status=0; $(call prove_equal_1_4,$$work/work,$$work/and_to_or.v,$(PROOF_STAGES_1_5),$(LANES),$(PROOF_RTL_1_5)) \
		> $$work/prove.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "not rejected: the final netlist with one AND2x2 turned into an OR2x2"; exit 1; \
	elif [ $$status -ne 1 ]; then \
		echo "could not run: no difference found and no proof (status $$status), see $$work/prove.log"; exit 1; \
	fi; \
	echo "rejected as expected: the final netlist with one AND2x2 turned into an OR2x2 ($$(tail -n 1 $$work/prove.log))"

# ------------------------------------------------------------------------------
# Scan, reset state and SLVT share
# ------------------------------------------------------------------------------

SCAN_NETLIST_1_5 := $(CHECKS_1_5_DIR)/kajaani_txp_no_spares.v

scan_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	$(SPARE_FILTER_1_4) $(FINAL_1_5)/kajaani_txp.v $(SCAN_NETLIST_1_5)
	python3 scripts/scan_check_1_4.py $(SCAN_NETLIST_1_5) $(LAYOUT_1_5)/scan_chains.txt --work $(CHECKS_1_5_DIR)/scan
	SCAN_CASES_DIR=$(CHECKS_1_5_DIR)/scan_cases scripts/scan_cases_1_4.sh $(SCAN_NETLIST_1_5) $(LAYOUT_1_5)/scan_chains.txt

# The check names its work folder after the netlist, beside it.
four_state_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	cp $(FINAL_1_5)/kajaani_txp.v $(CHECKS_1_5_DIR)/kajaani_txp_1_5.v
	scripts/four_state_1_4.sh $(CHECKS_1_5_DIR)/kajaani_txp_1_5.v

# A copy whose host_req_valid driver is cut off the port must be rejected.
four_state_cases_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	@sed 's/\.Y(host_req_valid)/.Y()/' $(FINAL_1_5)/kajaani_txp.v > $(CHECKS_1_5_DIR)/undriven_1_5.v
	@if cmp -s $(FINAL_1_5)/kajaani_txp.v $(CHECKS_1_5_DIR)/undriven_1_5.v; then \
		echo "could not run: no driver of host_req_valid found in $(FINAL_1_5)/kajaani_txp.v"; exit 1; \
	fi
	@if scripts/four_state_1_4.sh $(CHECKS_1_5_DIR)/undriven_1_5.v > $(CHECKS_1_5_DIR)/four_state_case.log 2>&1; then \
		echo "not rejected: host_req_valid undriven"; exit 1; \
	fi
	@grep -q '^FOUR-STATE FAIL: [0-9]* cycles with an unknown control output' $(CHECKS_1_5_DIR)/four_state_case.log \
		|| { echo "could not run: see $(CHECKS_1_5_DIR)/four_state_case.log"; exit 1; }
	@echo "rejected as expected: host_req_valid undriven ($$(grep -m1 'FOUR-STATE' $(CHECKS_1_5_DIR)/four_state_case.log))"

slvt_1_5: $(CHECKS_1_5_INPUTS)
	python3 scripts/slvt_share.py $(FINAL_1_5)/kajaani_txp.v
	@if python3 scripts/slvt_share.py tests/cases/flow/slvt_heavy.v > /dev/null; then \
		echo "not rejected: tests/cases/flow/slvt_heavy.v"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/slvt_heavy.v"

# ------------------------------------------------------------------------------
# Crossings and clock targets
# ------------------------------------------------------------------------------

CROSSING_SCRIPT_1_5 := scripts/crossing_report_1_5.tcl
CROSSING_SDC_1_5    := constraints_1_4/func.sdc
CROSSING_CASES_1_5  := $(CHECKS_1_5_DIR)/crossing_cases

# $(call crossing_report_1_5,CORNER)
crossing_report_1_5 = $(CHECKS_1_5_DIR)/kajaani_txp_crossings_$(1).rpt

# $(call crossing_session_1_5,CORNER,REPORT,LOG,CASE): the report of the
# final database at one corner, with a damaged case where one is named
crossing_session_1_5 = ( $(if $(4),CROSSING_CASE=$(4)) CORNER=$(1) LAYOUT_DB=$(FINAL_DB_1_5) \
	LAYOUT_SPEF=$(FINAL_1_5)/kajaani_txp.spef CROSSING_SDC=$(CROSSING_SDC_1_5) CROSSING_REPORT=$(2) \
	$(call lay_out,$(CROSSING_SCRIPT_1_5),$(3)) ) > /dev/null

# One session a corner. A report is kept when it ends on a verdict, passing
# or failing, so that the clock targets can still be tabled from a failing
# one. A session without a verdict leaves no report. Spare flip-flops are
# sinks of the trees, so they count among the sinks of their branch.
crossing_reports_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	@failed=0; \
	for corner in $(CROSSING_CORNERS); do \
		report=$(call crossing_report_1_5,$$corner); \
		rm -f $$report $$report.new; \
		$(call crossing_session_1_5,$$corner,$$report.new,$(CHECKS_1_5_DIR)/crossings_$$corner.log); \
		if grep -q '^CROSSING REPORT \(PASS\|FAIL\) at' $$report.new 2>/dev/null; then \
			mv $$report.new $$report; \
		else \
			echo "CROSSING REPORT FAIL at $$corner, no verdict (log $(CHECKS_1_5_DIR)/crossings_$$corner.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

crossings_1_5: crossing_reports_1_5
	@failed=0; \
	for corner in $(CROSSING_CORNERS); do \
		report=$(call crossing_report_1_5,$$corner); \
		sed -n -e '/^Constraints/p' -e '/^clock /,/^$$/p' -e '/^direction/,/^$$/p' -e '/^bound /,/^$$/p' -e '/^FAIL/p' \
			-e '/^CROSSING REPORT/p' $$report; \
		grep -q '^CROSSING REPORT PASS at' $$report || failed=1; \
	done; \
	exit $$failed

# The damaged cases of 1.0 at both corners
crossing_cases_1_5: $(CHECKS_1_5_INPUTS)
	@rm -rf $(CROSSING_CASES_1_5)
	@mkdir -p $(CROSSING_CASES_1_5)
	@for corner in $(CROSSING_CORNERS); do \
		for case in tests/cases/crossing/*.tcl; do \
			name=$$(basename $$case .tcl)_$$corner; \
			$(call crossing_session_1_5,$$corner,$(CROSSING_CASES_1_5)/$$name.rpt,$(CROSSING_CASES_1_5)/$$name.log,$$case); \
			if [ $$? -ne 0 ] && grep -q '^CROSSING REPORT FAIL' $(CROSSING_CASES_1_5)/$$name.rpt; then \
				echo "rejected as expected: $$case at $$corner ($$(grep -m1 '^FAIL' $(CROSSING_CASES_1_5)/$$name.rpt))"; \
			else \
				echo "not rejected: $$case at $$corner"; exit 1; \
			fi; \
		done; \
	done

# Mean and largest insertion delay, skew within each clock and skew of every
# crossing pair, at SS and FF, against the limits of specification section 9.
# The table of clock_limits.rpt is the one for the release record.
CLOCK_LIMITS_1_5 := $(CHECKS_1_5_DIR)/clock_limits.rpt
CLOCK_CASES_1_5  := tests/cases/clock_1_5/cases.txt
clock_reports_1_5 = $(foreach corner,$(CROSSING_CORNERS),--corner $(corner) $(call crossing_report_1_5,$(corner)))

insertion_1_5: crossing_reports_1_5
	set -o pipefail; python3 scripts/clock_limits_1_5.py check $(clock_reports_1_5) | tee $(CLOCK_LIMITS_1_5)

# Each case sets one field of the report at one corner beyond its limit, or
# removes a row, and must be rejected with its own message.
insertion_cases_1_5: crossing_reports_1_5
	python3 scripts/clock_limits_1_5.py cases $(clock_reports_1_5) --cases $(CLOCK_CASES_1_5) \
		--work $(CHECKS_1_5_DIR)/clock_cases

# ------------------------------------------------------------------------------
# Post-route sessions
# ------------------------------------------------------------------------------

# Every mode at FF against the threshold and at SS against 0, each in a
# session of its own on the mode files of 1.4 (POST_ROUTE_SDC_DIR_1_5). Every
# session runs before the verdict, and one without a verdict line fails.
POST_ROUTE_SDC_DIR_1_5 ?= constraints_1_4

# $(call post_route_checks_1_5,STAGE,THRESHOLD,MODES,NAME)
define post_route_checks_1_5
	failed=0; \
	for corner in FF SS; do \
		limit=$(2); [ $$corner = SS ] && limit=0; \
		for mode in $(3); do \
			name=$(CHECKS_1_5_DIR)/$(4)_$${corner}_$$mode; \
			rm -f $$name.rpt; \
			( CORNER=$$corner HOLD_THRESHOLD=$$limit POST_ROUTE_STAGE=$(1) POST_ROUTE_SDC=$(POST_ROUTE_SDC_DIR_1_5)/$$mode.sdc \
				POST_ROUTE_REPORT=$$name.rpt $(call stage_1_5,$(POST_ROUTE_CHECK),$$name.log) ) > /dev/null; \
			status=$$?; \
			verdict=$$(grep -h '^POST-ROUTE' $$name.rpt 2>/dev/null); \
			if [ -z "$$verdict" ]; then verdict="POST-ROUTE FAIL no verdict in $$name.rpt"; fi; \
			echo "$$verdict"; \
			if [ $$status -ne 0 ] || [[ "$$verdict" == *FAIL* ]]; then failed=1; fi; \
		done; \
	done; \
	exit $$failed
endef

post_route_checked_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	@$(call post_route_checks_1_5,$(FINAL_1_5_STAGE),$(HOLD_THRESHOLD_1_5),func shift,$(FINAL_1_5_STAGE))

# A mode without a constraint file must fail, never pass unread, and the
# route database, before its post-route hold stage, must fail against 20 ps
# at FF.
post_route_cases_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	@if ( $(call post_route_checks_1_5,$(FINAL_1_5_STAGE),$(HOLD_THRESHOLD_1_5),absent,case_absent) ) > /dev/null; then \
		echo "not rejected: the mode absent, without $(POST_ROUTE_SDC_DIR_1_5)/absent.sdc"; exit 1; \
	fi
	@echo "rejected as expected: the mode absent, without $(POST_ROUTE_SDC_DIR_1_5)/absent.sdc"
	@if ( $(call post_route_checks_1_5,5_route,20,func shift,case_5_route) ) > $(CHECKS_1_5_DIR)/case_5_route.log; then \
		echo "not rejected: 5_route as routed against 20 ps at FF"; exit 1; \
	fi
	@message=$$(grep -h -m1 'POST-ROUTE FAIL .* hold endpoints below 20 ps at FF' $(CHECKS_1_5_DIR)/case_5_route.log); \
	if [ -z "$$message" ]; then \
		echo "could not run: no hold endpoint counted below 20 ps, see $(CHECKS_1_5_DIR)/case_5_route.log"; exit 1; \
	fi; \
	echo "rejected as expected: 5_route as routed against 20 ps at FF ($$message)"

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

HOLD_CELLS_CASES_1_5 := $(CHECKS_1_5_DIR)/hold_cells_cases

# $(call hold_table_1_5,LISTS)
hold_table_1_5 = $(PYTHON_EXE) scripts/hold_cells.py table --layout $(1) --stages $(HOLD_STAGES_1_5) \
	--def $(FINAL_1_5)/kajaani_txp.def --lef $(CHECKS_CELL_LEFS) --bound $(HOLD_BOUND_1_5)

hold_cells_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	set -o pipefail; $(call hold_table_1_5,$(LAYOUT_1_5)) | tee $(CHECKS_1_5_DIR)/hold_cells.rpt

# The lists of 1.5, once with a macro of the DEF added to the last stage's
# list and once with every buffer of the DEF that no list names, which is far
# beyond the bound.
hold_cells_cases_1_5: $(CHECKS_1_5_INPUTS)
	@rm -rf $(HOLD_CELLS_CASES_1_5)
	@for case in macro_listed buffers_listed; do \
		mkdir -p $(HOLD_CELLS_CASES_1_5)/$$case; \
		cp $(foreach stage,$(HOLD_STAGES_1_5),$(LAYOUT_1_5)/hold_cells_$(stage).txt) $(HOLD_CELLS_CASES_1_5)/$$case/ || exit 1; \
	done
	@last=hold_cells_$(lastword $(HOLD_STAGES_1_5)).txt; \
	macro=$$(awk '$$1 == "-" && $$3 ~ /^fakeram/ { print $$2; exit }' $(FINAL_1_5)/kajaani_txp.def); \
	if [ -z "$$macro" ]; then echo "could not run: no macro in $(FINAL_1_5)/kajaani_txp.def"; exit 1; fi; \
	echo $$macro >> $(HOLD_CELLS_CASES_1_5)/macro_listed/$$last; \
	cat $(HOLD_CELLS_CASES_1_5)/buffers_listed/hold_cells_*.txt | sort > $(HOLD_CELLS_CASES_1_5)/listed.txt; \
	awk '/^COMPONENTS/, /^END COMPONENTS/ { if ($$1 == "-" && $$3 ~ /^BUF/) print $$2 }' $(FINAL_1_5)/kajaani_txp.def \
		| sort | comm -23 - $(HOLD_CELLS_CASES_1_5)/listed.txt >> $(HOLD_CELLS_CASES_1_5)/buffers_listed/$$last; \
	for case in macro_listed buffers_listed; do \
		output=$$($(call hold_table_1_5,$(HOLD_CELLS_CASES_1_5)/$$case)); \
		if [ $$? -ne 0 ] && grep -q '^HOLD CELLS FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

# The M7 straps of 1.5 are new, so its feed points are its own.
IR_SOURCES_1_5        ?= signoff/power_sources_1_5.toml
IR_SOURCES_STRAP_1_5  := $(CHECKS_1_5_DIR)/strap_moved.def
IR_SOURCES_POINT_1_5  := $(CHECKS_1_5_DIR)/point_moved.toml

ir_sources_1_5: $(CHECKS_1_5_INPUTS)
	python3 scripts/ir_sources_1_5.py $(FINAL_1_5)/kajaani_txp.def $(IR_SOURCES_1_5)

# The list derived from a DEF must equal the committed one, comments aside.
# $(call feed_points_1_5,DEF,COMMITTED,NAME)
define feed_points_1_5
	mkdir -p $(CHECKS_1_5_DIR); \
	python3 scripts/ir_sources_1_5.py $(1) $(CHECKS_1_5_DIR)/power_sources_$(3).toml \
		|| { echo "IR SOURCES FAIL: no feed points from $(1)"; exit 1; }; \
	grep -v '^#' $(2) > $(CHECKS_1_5_DIR)/power_sources_committed.points \
		|| { echo "IR SOURCES FAIL: no feed points in $(2)"; exit 1; }; \
	grep -v '^#' $(CHECKS_1_5_DIR)/power_sources_$(3).toml > $(CHECKS_1_5_DIR)/power_sources_$(3).points; \
	if ! cmp -s $(CHECKS_1_5_DIR)/power_sources_committed.points $(CHECKS_1_5_DIR)/power_sources_$(3).points; then \
		diff $(CHECKS_1_5_DIR)/power_sources_committed.points $(CHECKS_1_5_DIR)/power_sources_$(3).points | head -12; \
		echo "IR SOURCES FAIL: $(2) differs from the feed points of $(1) (make ir_sources_1_5)"; \
		exit 1; \
	fi; \
	echo "IR SOURCES PASS: $(2) matches the feed points of $(1)"
endef

ir_sources_check_1_5: $(CHECKS_1_5_INPUTS)
	@$(call feed_points_1_5,$(FINAL_1_5)/kajaani_txp.def,$(IR_SOURCES_1_5),1_5)

# The routed DEF with one M7 strap moved by 1 um, and the committed list with
# its first VDD feed point moved by 1 um, must both be rejected.
ir_sources_cases_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	@python3 scripts/strap_moved_1_4.py $(FINAL_1_5)/kajaani_txp.def $(IR_SOURCES_STRAP_1_5)
	@if ( $(call feed_points_1_5,$(IR_SOURCES_STRAP_1_5),$(IR_SOURCES_1_5),strap_moved) ) \
		> $(CHECKS_1_5_DIR)/ir_sources_strap.log 2>&1; then \
		echo "not rejected: $(IR_SOURCES_STRAP_1_5)"; exit 1; \
	fi
	@grep -q '^IR SOURCES FAIL: .* differs from' $(CHECKS_1_5_DIR)/ir_sources_strap.log \
		|| { echo "could not run: see $(CHECKS_1_5_DIR)/ir_sources_strap.log"; exit 1; }
	@echo "rejected as expected: $(IR_SOURCES_STRAP_1_5) ($$(grep -m1 '^IR SOURCES FAIL' $(CHECKS_1_5_DIR)/ir_sources_strap.log))"
	@perl -pe 'if (!$$done && s/^(\s*\["M7", [0-9.]+, )([0-9.]+)\]/sprintf("%s%.3f]", $$1, $$2 + 1)/e) { $$done = 1 }' \
		$(IR_SOURCES_1_5) > $(IR_SOURCES_POINT_1_5)
	@if cmp -s $(IR_SOURCES_1_5) $(IR_SOURCES_POINT_1_5); then \
		echo "could not run: no feed point in $(IR_SOURCES_1_5)"; exit 1; \
	fi
	@if ( $(call feed_points_1_5,$(FINAL_1_5)/kajaani_txp.def,$(IR_SOURCES_POINT_1_5),point_moved) ) \
		> $(CHECKS_1_5_DIR)/ir_sources_point.log 2>&1; then \
		echo "not rejected: $(IR_SOURCES_POINT_1_5)"; exit 1; \
	fi
	@grep -q '^IR SOURCES FAIL: .* differs from' $(CHECKS_1_5_DIR)/ir_sources_point.log \
		|| { echo "could not run: see $(CHECKS_1_5_DIR)/ir_sources_point.log"; exit 1; }
	@echo "rejected as expected: $(IR_SOURCES_POINT_1_5) ($$(grep -m1 '^IR SOURCES FAIL' $(CHECKS_1_5_DIR)/ir_sources_point.log))"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The tier of macros fixes the width of the drawing (specification section
# 17), and the height follows from the area at 60%.
DIE_WIDTH_1_5         ?= 140.616
UTILIZATION_CASES_1_5 := $(CHECKS_1_5_DIR)/utilization_cases

# $(call utilization_table_1_5,NETLIST,DEF)
utilization_table_1_5 = $(PYTHON_EXE) scripts/utilization_1_5.py --netlist $(1) --def $(2) --lef $(CHECKS_CELL_LEFS) \
	--macro-lef $(MACRO_LEFS_1_5) --width $(DIE_WIDTH_1_5)

utilization_1_5: $(CHECKS_1_5_INPUTS)
	@mkdir -p $(CHECKS_1_5_DIR)
	set -o pipefail; $(call utilization_table_1_5,$(NETLIST_1_5),$(FINAL_1_5)/kajaani_txp.def) \
		| tee $(CHECKS_1_5_DIR)/utilization.rpt

# The DEF with its die one row pair taller, and the netlist with 720 more
# flip-flops (210 um2, 1% of the die), must both be rejected.
utilization_cases_1_5: $(CHECKS_1_5_INPUTS)
	@rm -rf $(UTILIZATION_CASES_1_5)
	@mkdir -p $(UTILIZATION_CASES_1_5)
	@perl -pe 's/^(DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+)(-?\d+)/$$1 . ($$2 + 540)/e' \
		$(FINAL_1_5)/kajaani_txp.def > $(UTILIZATION_CASES_1_5)/die_taller.def
	@perl -pe 'if (/^endmodule/) { print "  DFFHQNx1_ASAP7_75t_R extra_$$_ ();\n" for 1 .. 720 }' \
		$(NETLIST_1_5) > $(UTILIZATION_CASES_1_5)/cells_added.v
	@for input in die_taller.def:$(FINAL_1_5)/kajaani_txp.def cells_added.v:$(NETLIST_1_5); do \
		if cmp -s $(UTILIZATION_CASES_1_5)/$${input%%:*} $${input#*:}; then \
			echo "could not run: $${input%%:*} equals $${input#*:}"; exit 1; \
		fi; \
	done
	@for entry in "die_taller:$(NETLIST_1_5):$(UTILIZATION_CASES_1_5)/die_taller.def:exceeds the derived rectangle" \
	              "cells_added:$(UTILIZATION_CASES_1_5)/cells_added.v:$(FINAL_1_5)/kajaani_txp.def:of the die, above"; do \
		IFS=: read -r name netlist def message <<< "$$entry"; \
		output=$$($(call utilization_table_1_5,$$netlist,$$def)); \
		if [ $$? -ne 0 ] && grep -q "^FAIL .*$$message" <<< "$$output" && grep -q '^UTILIZATION FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$name ($$(grep -m1 "^FAIL .*$$message" <<< "$$output"))"; \
		else \
			echo "not rejected: $$name"; exit 1; \
		fi; \
	done

# ------------------------------------------------------------------------------
# Power and IR drop estimate
# ------------------------------------------------------------------------------

# The stated power of each macro master comes from the files of the
# configuration of 1.5.
STATED_SOURCES_1_5 ?= signoff/kajaani_txp.limits.toml signoff/kajaani_txp_1_5.toml
STATED_POWER_1_5   := $(CHECKS_1_5_DIR)/stated_power.toml
POWER_CASES_1_5    := $(CHECKS_1_5_DIR)/power_cases

$(STATED_POWER_1_5): $(STATED_SOURCES_1_5) scripts/macro_power_1_4.py
	python3 scripts/macro_power_1_4.py stated --stated $(STATED_SOURCES_1_5) --out $@

# $(call power_groups_1_5,SIGNOFF_OUT)
power_groups_1_5 = $(PYTHON_EXE) scripts/power_breakdown_1_4.py --signoff $(1) --hold-lists $(LAYOUT_1_5) \
	--stages $(HOLD_STAGES_1_5) --limits $(STATED_POWER_1_5)

# $(call macro_power_1_5,SIGNOFF_OUT)
macro_power_1_5 = $(PYTHON_EXE) scripts/macro_power_1_4.py compare --release 1.4 $(SIGNOFF_OUT_1_4) \
	--release 1.5 $(1) --stated $(STATED_SOURCES_1_5)

# Power by cell group, hold cells apart, and by macro instance beside 1.4,
# which has the same macros in another outline
power_breakdown_1_5: $(CHECKS_1_5_INPUTS) $(STATED_POWER_1_5)
	set -o pipefail; $(call power_groups_1_5,$(SIGNOFF_OUT_1_5)) | tee $(CHECKS_1_5_DIR)/power.rpt
	set -o pipefail; $(call macro_power_1_5,$(SIGNOFF_OUT_1_5)) | tee $(CHECKS_1_5_DIR)/macro_power.rpt

# Two damaged copies of the sign-off output of 1.5: the instance table
# without the clock gates, and without its first macro.
power_breakdown_cases_1_5: $(CHECKS_1_5_INPUTS) $(STATED_POWER_1_5)
	@rm -rf $(POWER_CASES_1_5)
	@mkdir -p $(POWER_CASES_1_5)/gates_dropped/power $(POWER_CASES_1_5)/macro_dropped/power
	@awk -F'\t' '$$1 !~ /_gate\.u_cell$$/' $(SIGNOFF_OUT_1_5)/power/instances.tsv \
		> $(POWER_CASES_1_5)/gates_dropped/power/instances.tsv
	@awk -F'\t' '!dropped && $$2 ~ /^fakeram/ { dropped = 1; next } { print }' $(SIGNOFF_OUT_1_5)/power/instances.tsv \
		> $(POWER_CASES_1_5)/macro_dropped/power/instances.tsv
	@cp $(SIGNOFF_OUT_1_5)/report.json $(POWER_CASES_1_5)/gates_dropped/
	@cp $(SIGNOFF_OUT_1_5)/report.json $(POWER_CASES_1_5)/macro_dropped/
	@for case in gates_dropped macro_dropped; do \
		if cmp -s $(SIGNOFF_OUT_1_5)/power/instances.tsv $(POWER_CASES_1_5)/$$case/power/instances.tsv; then \
			echo "could not run: $$case left the instance table as it was"; exit 1; \
		fi; \
	done
	@output=$$($(call power_groups_1_5,$(POWER_CASES_1_5)/gates_dropped)); \
	if [ $$? -ne 0 ] && grep -q '^POWER BREAKDOWN FAIL' <<< "$$output"; then \
		echo "rejected as expected: gates_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: gates_dropped"; exit 1; \
	fi
	@output=$$($(call macro_power_1_5,$(POWER_CASES_1_5)/macro_dropped)); \
	if [ $$? -ne 0 ] && grep -q '^MACRO POWER FAIL' <<< "$$output"; then \
		echo "rejected as expected: macro_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: macro_dropped"; exit 1; \
	fi

# At 800 MHz the stated power stands as it is, so the estimate scales by 1.
# $(call ir_drop_estimate_1_5,SIGNOFF_OUT,STATED)
ir_drop_estimate_1_5 = $(PYTHON_EXE) scripts/ir_estimate.py --signoff $(1) --limits $(2) --scale 1

ir_estimate_1_5: $(STATED_POWER_1_5)
	set -o pipefail; $(call ir_drop_estimate_1_5,$(SIGNOFF_OUT_1_5),$(STATED_POWER_1_5)) | tee $(CHECKS_1_5_DIR)/ir_estimate.rpt

# A report without the ir check, and the stated power of the specification
# alone, which has none for the wide macro, must both be rejected.
ir_estimate_cases_1_5: $(STATED_POWER_1_5)
	@rm -rf $(POWER_CASES_1_5)/ir_missing
	@mkdir -p $(POWER_CASES_1_5)/ir_missing/power
	@cp $(SIGNOFF_OUT_1_5)/power/instances.tsv $(POWER_CASES_1_5)/ir_missing/power/
	@jq 'del(.checks.ir)' $(SIGNOFF_OUT_1_5)/report.json > $(POWER_CASES_1_5)/ir_missing/report.json
	@output=$$($(call ir_drop_estimate_1_5,$(POWER_CASES_1_5)/ir_missing,$(STATED_POWER_1_5))); \
	if [ $$? -ne 0 ] && grep -q '^IR ESTIMATE FAIL' <<< "$$output"; then \
		echo "rejected as expected: ir_missing ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: ir_missing"; exit 1; \
	fi
	@grep -qP '\tfakeram7_256x256\t' $(SIGNOFF_OUT_1_5)/power/instances.tsv \
		|| { echo "could not run: no fakeram7_256x256 in $(SIGNOFF_OUT_1_5)/power/instances.tsv"; exit 1; }
	@output=$$($(call ir_drop_estimate_1_5,$(SIGNOFF_OUT_1_5),signoff/kajaani_txp.limits.toml)); \
	if [ $$? -ne 0 ] && grep -q '^FAIL no stated power .*fakeram7_256x256' <<< "$$output"; then \
		echo "rejected as expected: wide_unstated ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: wide_unstated"; exit 1; \
	fi

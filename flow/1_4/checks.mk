# ==============================================================================
# checks.mk
# Own checks of release 1.4
# ==============================================================================

# The checks of 1.2 and 1.3 on the final views of 1.4, each with its damaged
# cases. The scripts that name the three macros of 1.1 run as 1.4 copies
# (scripts/*_1_4*, tools/equiv_1_4.sh) or in the sessions of 1.4
# (flow/1_4/stage.tcl). The power and IR checks read the sign-off output of
# 1.4, so they run after its sign-off.

CHECKS_1_4_DIR      ?= $(BUILD)/checks_1_4
FINAL_DB_1_4         = $(LAYOUT_1_4)/$(FINAL_1_4_STAGE).odb
HOLD_STAGES_1_4     ?= cts route post_route
HOLD_BOUND_1_4      ?= 80
INSERTION_BOUND_1_4 ?= 5
SIGNOFF_OUT_1_4     ?= $(BUILD)/signoff_1_4

CHECKS_1_4 := equiv_1_4 equiv_cases_1_4 scan_1_4 four_state_1_4 four_state_cases_1_4 slvt_1_4 \
              crossings_1_4 crossing_cases_1_4 insertion_1_4 insertion_cases_1_4 \
              post_route_checked_1_4 post_route_cases_1_4 hold_cells_1_4 hold_cells_cases_1_4 \
              ir_sources_check_1_4 ir_sources_cases_1_4 power_breakdown_1_4 power_breakdown_cases_1_4 \
              ir_estimate_1_4 ir_estimate_cases_1_4

.PHONY: $(CHECKS_1_4)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

PROOF_1_4_DIR    := $(CHECKS_1_4_DIR)/equiv
PROOF_RTL_1_4    ?= $(WIDE_RTL)
PROOF_STAGES_1_4 ?= $(SYNTH_1_4)/stages

# The final netlist as handed off, spare cells included, and the synthesized
# netlist, each against the RTL of 1.4. The checker needs no option for the
# spares, because it takes a spare flip-flop for a register that nothing
# reads and a spare gate for logic that reaches no compare point.
equiv_1_4: final_1_4 $(NETLIST_1_4) | $(WIDE_SRC)/applied
	$(call prove_equal_1_4,$(PROOF_1_4_DIR)/final,$(FINAL_1_4)/kajaani_txp.v,$(PROOF_STAGES_1_4),$(LANES),$(PROOF_RTL_1_4))
	$(call prove_equal_1_4,$(PROOF_1_4_DIR)/synthesized,$(NETLIST_1_4),$(PROOF_STAGES_1_4),$(LANES),$(PROOF_RTL_1_4))

# Damaged cases: each netlist with its first AND2x2 outside the scan output
# gates and the spares turned into an OR2x2 must not be proved equal.
equiv_cases_1_4: final_1_4 $(NETLIST_1_4) | $(WIDE_SRC)/applied
	@for entry in final:$(FINAL_1_4)/kajaani_txp.v synthesized:$(NETLIST_1_4); do \
		name=$${entry%%:*}; netlist=$${entry#*:}; work=$(PROOF_1_4_DIR)/case_$$name; \
		rm -rf $$work && mkdir -p $$work; \
		perl -pe 'if (!$$done && s/^(\s*)AND2x2_ASAP7_75t_R (?!scan_out_gate_|spare_)/$$1OR2x2_ASAP7_75t_R /) { $$done = 1 }' \
			$$netlist > $$work/and_to_or.v; \
		if cmp -s $$netlist $$work/and_to_or.v; then \
			echo "could not run: no AND2x2_ASAP7_75t_R cell in $$netlist"; exit 1; \
		fi; \
		status=0; $(call prove_equal_1_4,$$work/work,$$work/and_to_or.v,$(PROOF_STAGES_1_4),$(LANES),$(PROOF_RTL_1_4)) \
			> $$work/prove.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ]; then \
			echo "not rejected: the $$name netlist with one AND2x2 turned into an OR2x2"; exit 1; \
		elif [ $$status -ne 1 ]; then \
			echo "could not run: no difference found and no proof (status $$status), see $$work/prove.log"; exit 1; \
		fi; \
		echo "rejected as expected: the $$name netlist with one AND2x2 turned into an OR2x2 ($$(tail -n 1 $$work/prove.log))"; \
	done

# ------------------------------------------------------------------------------
# Scan, reset state and SLVT share
# ------------------------------------------------------------------------------

SPARE_FILTER_1_4 ?= python3 tests/scan/spare_filter.py
SCAN_NETLIST_1_4 := $(CHECKS_1_4_DIR)/kajaani_txp_no_spares.v

# Spare flip-flops are scan flip-flops in no chain, so the check and its
# cases read a copy of the final netlist without the spare cells.
scan_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	$(SPARE_FILTER_1_4) $(FINAL_1_4)/kajaani_txp.v $(SCAN_NETLIST_1_4)
	python3 scripts/scan_check_1_4.py $(SCAN_NETLIST_1_4) $(LAYOUT_1_4)/scan_chains.txt --work $(CHECKS_1_4_DIR)/scan
	SCAN_CASES_DIR=$(CHECKS_1_4_DIR)/scan_cases scripts/scan_cases_1_4.sh $(SCAN_NETLIST_1_4) $(LAYOUT_1_4)/scan_chains.txt

# The check names its work folder after the netlist, beside it.
four_state_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	cp $(FINAL_1_4)/kajaani_txp.v $(CHECKS_1_4_DIR)/kajaani_txp_1_4.v
	scripts/four_state_1_4.sh $(CHECKS_1_4_DIR)/kajaani_txp_1_4.v

# A copy whose host_req_valid driver is cut off the port must be rejected.
four_state_cases_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	@sed 's/\.Y(host_req_valid)/.Y()/' $(FINAL_1_4)/kajaani_txp.v > $(CHECKS_1_4_DIR)/undriven_1_4.v
	@if cmp -s $(FINAL_1_4)/kajaani_txp.v $(CHECKS_1_4_DIR)/undriven_1_4.v; then \
		echo "could not run: no driver of host_req_valid found in $(FINAL_1_4)/kajaani_txp.v"; exit 1; \
	fi
	@if scripts/four_state_1_4.sh $(CHECKS_1_4_DIR)/undriven_1_4.v > $(CHECKS_1_4_DIR)/four_state_case.log 2>&1; then \
		echo "not rejected: host_req_valid undriven"; exit 1; \
	fi
	@grep -q '^FOUR-STATE FAIL: [0-9]* cycles with an unknown control output' $(CHECKS_1_4_DIR)/four_state_case.log \
		|| { echo "could not run: see $(CHECKS_1_4_DIR)/four_state_case.log"; exit 1; }
	@echo "rejected as expected: host_req_valid undriven ($$(grep -m1 'FOUR-STATE' $(CHECKS_1_4_DIR)/four_state_case.log))"

slvt_1_4: final_1_4
	python3 scripts/slvt_share.py $(FINAL_1_4)/kajaani_txp.v
	@if python3 scripts/slvt_share.py tests/cases/flow/slvt_heavy.v > /dev/null; then \
		echo "not rejected: tests/cases/flow/slvt_heavy.v"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/slvt_heavy.v"

# ------------------------------------------------------------------------------
# Crossings and insertion delay
# ------------------------------------------------------------------------------

CROSSING_SCRIPT_1_4 := scripts/crossing_report_1_4.tcl
CROSSING_SDC_1_4    := constraints_1_4/func.sdc
CROSSING_CASES_1_4  := $(CHECKS_1_4_DIR)/crossing_cases

# $(call crossing_session_1_4,CORNER,REPORT,LOG,CASE): the report of the
# final database at one corner, with a damaged case where one is named
crossing_session_1_4 = ( $(if $(4),CROSSING_CASE=$(4)) CORNER=$(1) LAYOUT_DB=$(FINAL_DB_1_4) LAYOUT_SPEF=$(FINAL_1_4)/kajaani_txp.spef \
	CROSSING_SDC=$(CROSSING_SDC_1_4) CROSSING_REPORT=$(2) $(call lay_out,$(CROSSING_SCRIPT_1_4),$(3)) ) > /dev/null

# Both corners run before the verdict, and the old report is removed first,
# so that a failing run leaves no passing report behind. Spare flip-flops
# are sinks of the trees, so they count among the sinks of their branch.
crossings_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	@failed=0; \
	for corner in $(CROSSING_CORNERS); do \
		report=$(CHECKS_1_4_DIR)/kajaani_txp_crossings_$$corner.rpt; \
		rm -f $$report $$report.new; \
		if $(call crossing_session_1_4,$$corner,$$report.new,$(CHECKS_1_4_DIR)/crossings_$$corner.log); then \
			mv $$report.new $$report; \
		else \
			failed=1; \
		fi; \
		sed -n -e '/^Constraints/p' -e '/^clock /,/^$$/p' -e '/^direction/,/^$$/p' -e '/^bound /,/^$$/p' -e '/^FAIL/p' \
			-e '/^CROSSING REPORT/p' $$report $$report.new 2>/dev/null; \
		grep -q '^CROSSING REPORT' $$report $$report.new 2>/dev/null \
			|| { echo "CROSSING REPORT FAIL at $$corner, no verdict (log $(CHECKS_1_4_DIR)/crossings_$$corner.log)"; failed=1; }; \
	done; \
	exit $$failed

# The damaged cases of 1.0 at both corners
crossing_cases_1_4: final_1_4
	@rm -rf $(CROSSING_CASES_1_4)
	@mkdir -p $(CROSSING_CASES_1_4)
	@for corner in $(CROSSING_CORNERS); do \
		for case in tests/cases/crossing/*.tcl; do \
			name=$$(basename $$case .tcl)_$$corner; \
			$(call crossing_session_1_4,$$corner,$(CROSSING_CASES_1_4)/$$name.rpt,$(CROSSING_CASES_1_4)/$$name.log,$$case); \
			if [ $$? -ne 0 ] && grep -q '^CROSSING REPORT FAIL' $(CROSSING_CASES_1_4)/$$name.rpt; then \
				echo "rejected as expected: $$case at $$corner ($$(grep -m1 '^FAIL' $(CROSSING_CASES_1_4)/$$name.rpt))"; \
			else \
				echo "not rejected: $$case at $$corner"; exit 1; \
			fi; \
		done; \
	done

# The mean insertion delay of every branch at SS and FF must stay within
# INSERTION_BOUND_1_4 of that of 1.1, because the chip balances its sinks
# against the figures of 1.1.
# $(call insertion_against_1_1,SS_REPORT,FF_REPORT,NAME)
insertion_against_1_1 = $(PYTHON_EXE) scripts/insertion_delay.py --bound $(INSERTION_BOUND_1_4) \
	--corner SS $(CHECKS_CROSSINGS_1_1)_SS.rpt $(1) --corner FF $(CHECKS_CROSSINGS_1_1)_FF.rpt $(2) \
	--before-name 1.1 --after-name $(3)

insertion_1_4: crossings_1_4
	set -o pipefail; $(call insertion_against_1_1,$(CHECKS_1_4_DIR)/kajaani_txp_crossings_SS.rpt,$(CHECKS_1_4_DIR)/kajaani_txp_crossings_FF.rpt,1.4) \
		| tee $(CHECKS_1_4_DIR)/insertion.rpt

# 1.1 against itself must pass, and each case of 1.2, which stands for the
# report of the corner at the end of its name, must be rejected.
insertion_cases_1_4:
	@$(call insertion_against_1_1,$(CHECKS_CROSSINGS_1_1)_SS.rpt,$(CHECKS_CROSSINGS_1_1)_FF.rpt,1.1) > /dev/null \
		|| { echo "1.1 against itself does not pass"; exit 1; }
	@echo "passed as expected: 1.1 against itself"
	@for report in tests/cases/insertion/*.rpt; do \
		ss=$(CHECKS_CROSSINGS_1_1)_SS.rpt; ff=$(CHECKS_CROSSINGS_1_1)_FF.rpt; \
		case $$report in *_SS.rpt) ss=$$report;; *_FF.rpt) ff=$$report;; *) echo "no corner: $$report"; exit 1;; esac; \
		output=$$($(call insertion_against_1_1,$$ss,$$ff,case)); \
		if [ $$? -ne 0 ] && grep -q '^INSERTION DELAY FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$report ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
		else \
			echo "not rejected: $$report"; exit 1; \
		fi; \
	done

# ------------------------------------------------------------------------------
# Post-route sessions
# ------------------------------------------------------------------------------

# Every mode at FF against the threshold and at SS against 0, each in a
# session of 1.4 of its own, on the mode files of 1.4. Every session runs
# before the verdict, and one without a verdict line fails. The reports go
# to the checks folder, never to the layout folder.
# $(call post_route_checks_1_4,STAGE,THRESHOLD,MODES,NAME)
define post_route_checks_1_4
	failed=0; \
	for corner in FF SS; do \
		limit=$(2); [ $$corner = SS ] && limit=0; \
		for mode in $(3); do \
			name=$(CHECKS_1_4_DIR)/$(4)_$${corner}_$$mode; \
			rm -f $$name.rpt; \
			( CORNER=$$corner HOLD_THRESHOLD=$$limit POST_ROUTE_STAGE=$(1) POST_ROUTE_SDC=constraints_1_4/$$mode.sdc \
				POST_ROUTE_REPORT=$$name.rpt $(call stage_1_4,$(POST_ROUTE_CHECK),$$name.log) ) > /dev/null; \
			status=$$?; \
			verdict=$$(grep -h '^POST-ROUTE' $$name.rpt 2>/dev/null); \
			if [ -z "$$verdict" ]; then verdict="POST-ROUTE FAIL no verdict in $$name.rpt"; fi; \
			echo "$$verdict"; \
			if [ $$status -ne 0 ] || [[ "$$verdict" == *FAIL* ]]; then failed=1; fi; \
		done; \
	done; \
	exit $$failed
endef

post_route_checked_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	@$(call post_route_checks_1_4,$(FINAL_1_4_STAGE),$(HOLD_THRESHOLD_1_4),func shift,$(FINAL_1_4_STAGE))

# A mode without a constraint file of 1.4 must fail, never pass unread, and
# the route database, before its post-route hold stage, must fail against
# 20 ps at FF as that of 1.0 does.
post_route_cases_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	@if ( $(call post_route_checks_1_4,$(FINAL_1_4_STAGE),$(HOLD_THRESHOLD_1_4),absent,case_absent) ) > /dev/null; then \
		echo "not rejected: the mode absent, without constraints_1_4/absent.sdc"; exit 1; \
	fi
	@echo "rejected as expected: the mode absent, without constraints_1_4/absent.sdc"
	@if ( $(call post_route_checks_1_4,5_route,20,func shift,case_5_route) ) > $(CHECKS_1_4_DIR)/case_5_route.log; then \
		echo "not rejected: 5_route as routed against 20 ps at FF"; exit 1; \
	fi
	@message=$$(grep -h -m1 'POST-ROUTE FAIL .* hold endpoints below 20 ps at FF' $(CHECKS_1_4_DIR)/case_5_route.log); \
	if [ -z "$$message" ]; then \
		echo "could not run: no hold endpoint counted below 20 ps, see $(CHECKS_1_4_DIR)/case_5_route.log"; exit 1; \
	fi; \
	echo "rejected as expected: 5_route as routed against 20 ps at FF ($$message)"

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

HOLD_CELLS_CASES_1_4 := $(CHECKS_1_4_DIR)/hold_cells_cases

# $(call hold_table_1_4,LISTS)
hold_table_1_4 = $(PYTHON_EXE) scripts/hold_cells.py table --layout $(1) --stages $(HOLD_STAGES_1_4) \
	--def $(FINAL_1_4)/kajaani_txp.def --lef $(CHECKS_CELL_LEFS) --bound $(HOLD_BOUND_1_4)

hold_cells_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	set -o pipefail; $(call hold_table_1_4,$(LAYOUT_1_4)) | tee $(CHECKS_1_4_DIR)/hold_cells.rpt

# The lists of 1.4, once with a macro of the DEF added to the last stage's
# list and once with every buffer of the DEF that no list names, which is far
# beyond the bound.
hold_cells_cases_1_4: final_1_4
	@rm -rf $(HOLD_CELLS_CASES_1_4)
	@for case in macro_listed buffers_listed; do \
		mkdir -p $(HOLD_CELLS_CASES_1_4)/$$case; \
		cp $(foreach stage,$(HOLD_STAGES_1_4),$(LAYOUT_1_4)/hold_cells_$(stage).txt) $(HOLD_CELLS_CASES_1_4)/$$case/; \
	done
	@last=hold_cells_$(lastword $(HOLD_STAGES_1_4)).txt; \
	macro=$$(awk '$$1 == "-" && $$3 ~ /^fakeram/ { print $$2; exit }' $(FINAL_1_4)/kajaani_txp.def); \
	if [ -z "$$macro" ]; then echo "could not run: no macro in $(FINAL_1_4)/kajaani_txp.def"; exit 1; fi; \
	echo $$macro >> $(HOLD_CELLS_CASES_1_4)/macro_listed/$$last; \
	cat $(HOLD_CELLS_CASES_1_4)/buffers_listed/hold_cells_*.txt | sort > $(HOLD_CELLS_CASES_1_4)/listed.txt; \
	awk '/^COMPONENTS/, /^END COMPONENTS/ { if ($$1 == "-" && $$3 ~ /^BUF/) print $$2 }' $(FINAL_1_4)/kajaani_txp.def \
		| sort | comm -23 - $(HOLD_CELLS_CASES_1_4)/listed.txt >> $(HOLD_CELLS_CASES_1_4)/buffers_listed/$$last; \
	for case in macro_listed buffers_listed; do \
		output=$$($(call hold_table_1_4,$(HOLD_CELLS_CASES_1_4)/$$case)); \
		if [ $$? -ne 0 ] && grep -q '^HOLD CELLS FAIL' <<< "$$output"; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

IR_SOURCES_CASE_1_4 := $(CHECKS_1_4_DIR)/strap_moved.def

# The M7 straps are supply pins of the abstract of 1.1, and the feed points
# are where the chip's M8 straps cross them, so the list derived from the
# routed DEF of 1.4 must equal the committed list of 1.0 to 1.3.
# $(call ir_sources_1_4,DEF,NAME)
define ir_sources_1_4
	mkdir -p $(CHECKS_1_4_DIR); \
	python3 scripts/ir_sources.py $(1) $(CHECKS_1_4_DIR)/power_sources_$(2).toml \
		|| { echo "IR SOURCES FAIL: no feed points from $(1)"; exit 1; }; \
	grep -v '^#' $(IR_SOURCES) > $(CHECKS_1_4_DIR)/power_sources_committed.points; \
	grep -v '^#' $(CHECKS_1_4_DIR)/power_sources_$(2).toml > $(CHECKS_1_4_DIR)/power_sources_$(2).points; \
	if ! cmp -s $(CHECKS_1_4_DIR)/power_sources_committed.points $(CHECKS_1_4_DIR)/power_sources_$(2).points; then \
		diff $(CHECKS_1_4_DIR)/power_sources_committed.points $(CHECKS_1_4_DIR)/power_sources_$(2).points | head -12; \
		echo "IR SOURCES FAIL: $(IR_SOURCES) differs from the feed points of $(1)"; \
		exit 1; \
	fi; \
	echo "IR SOURCES PASS: $(IR_SOURCES) matches the feed points of $(1)"
endef

ir_sources_check_1_4: final_1_4
	@$(call ir_sources_1_4,$(FINAL_1_4)/kajaani_txp.def,1_4)

# The routed DEF with one M7 strap moved by 1 um must be rejected.
ir_sources_cases_1_4: final_1_4
	@mkdir -p $(CHECKS_1_4_DIR)
	@python3 scripts/strap_moved_1_4.py $(FINAL_1_4)/kajaani_txp.def $(IR_SOURCES_CASE_1_4)
	@if ( $(call ir_sources_1_4,$(IR_SOURCES_CASE_1_4),strap_moved) ) > $(CHECKS_1_4_DIR)/ir_sources_case.log 2>&1; then \
		echo "not rejected: $(IR_SOURCES_CASE_1_4)"; exit 1; \
	fi
	@grep -q '^IR SOURCES FAIL: .* differs from' $(CHECKS_1_4_DIR)/ir_sources_case.log \
		|| { echo "could not run: see $(CHECKS_1_4_DIR)/ir_sources_case.log"; exit 1; }
	@echo "rejected as expected: $(IR_SOURCES_CASE_1_4)"

# ------------------------------------------------------------------------------
# Power and IR drop estimate
# ------------------------------------------------------------------------------

# The stated power of each macro master comes from the files of the
# configuration of 1.4, the specification's figures and that of the wide
# macro, which holds the bits of two fakeram_256x128.
STATED_SOURCES_1_4 := signoff/kajaani_txp.limits.toml signoff/kajaani_txp_1_4.toml
STATED_POWER_1_4   := $(CHECKS_1_4_DIR)/stated_power.toml
POWER_CASES_1_4    := $(CHECKS_1_4_DIR)/power_cases

$(STATED_POWER_1_4): $(STATED_SOURCES_1_4) scripts/macro_power_1_4.py
	python3 scripts/macro_power_1_4.py stated --stated $(STATED_SOURCES_1_4) --out $@

# $(call power_groups_1_4,SIGNOFF_OUT)
power_groups_1_4 = $(PYTHON_EXE) scripts/power_breakdown_1_4.py --signoff $(1) --hold-lists $(LAYOUT_1_4) \
	--stages $(HOLD_STAGES_1_4) --limits $(STATED_POWER_1_4)

# $(call macro_power_1_4,SIGNOFF_OUT)
macro_power_1_4 = $(PYTHON_EXE) scripts/macro_power_1_4.py compare --release 1.2 $(SIGNOFF_OUT_1_2) \
	--release 1.4 $(1) --stated $(STATED_SOURCES_1_4)

# Power by cell group, hold cells apart, and by macro instance beside 1.2
power_breakdown_1_4: final_1_4 $(STATED_POWER_1_4)
	set -o pipefail; $(call power_groups_1_4,$(SIGNOFF_OUT_1_4)) | tee $(CHECKS_1_4_DIR)/power.rpt
	set -o pipefail; $(call macro_power_1_4,$(SIGNOFF_OUT_1_4)) | tee $(CHECKS_1_4_DIR)/macro_power.rpt

# Two damaged copies of the sign-off output of 1.4: the instance table
# without the clock gates, and without its first macro.
power_breakdown_cases_1_4: final_1_4 $(STATED_POWER_1_4)
	@rm -rf $(POWER_CASES_1_4)
	@mkdir -p $(POWER_CASES_1_4)/gates_dropped/power $(POWER_CASES_1_4)/macro_dropped/power
	@awk -F'\t' '$$1 !~ /_gate\.u_cell$$/' $(SIGNOFF_OUT_1_4)/power/instances.tsv \
		> $(POWER_CASES_1_4)/gates_dropped/power/instances.tsv
	@awk -F'\t' '!dropped && $$2 ~ /^fakeram/ { dropped = 1; next } { print }' $(SIGNOFF_OUT_1_4)/power/instances.tsv \
		> $(POWER_CASES_1_4)/macro_dropped/power/instances.tsv
	@cp $(SIGNOFF_OUT_1_4)/report.json $(POWER_CASES_1_4)/gates_dropped/
	@cp $(SIGNOFF_OUT_1_4)/report.json $(POWER_CASES_1_4)/macro_dropped/
	@for case in gates_dropped macro_dropped; do \
		if cmp -s $(SIGNOFF_OUT_1_4)/power/instances.tsv $(POWER_CASES_1_4)/$$case/power/instances.tsv; then \
			echo "could not run: $$case left the instance table as it was"; exit 1; \
		fi; \
	done
	@output=$$($(call power_groups_1_4,$(POWER_CASES_1_4)/gates_dropped)); \
	if [ $$? -ne 0 ] && grep -q '^POWER BREAKDOWN FAIL' <<< "$$output"; then \
		echo "rejected as expected: gates_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: gates_dropped"; exit 1; \
	fi
	@output=$$($(call macro_power_1_4,$(POWER_CASES_1_4)/macro_dropped)); \
	if [ $$? -ne 0 ] && grep -q '^MACRO POWER FAIL' <<< "$$output"; then \
		echo "rejected as expected: macro_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: macro_dropped"; exit 1; \
	fi

# At 800 MHz the stated power stands as it is, so the estimate scales by 1.
# It gives sign-off's own drop and requires a stated power for every macro
# in sign-off's instance table.
# $(call ir_drop_estimate_1_4,SIGNOFF_OUT,STATED)
ir_drop_estimate_1_4 = $(PYTHON_EXE) scripts/ir_estimate.py --signoff $(1) --limits $(2) --scale 1

ir_estimate_1_4: $(STATED_POWER_1_4)
	set -o pipefail; $(call ir_drop_estimate_1_4,$(SIGNOFF_OUT_1_4),$(STATED_POWER_1_4)) | tee $(CHECKS_1_4_DIR)/ir_estimate.rpt

# A report without the ir check, and the stated power of the specification
# alone, which has none for the wide macro, must both be rejected.
ir_estimate_cases_1_4: $(STATED_POWER_1_4)
	@rm -rf $(POWER_CASES_1_4)/ir_missing
	@mkdir -p $(POWER_CASES_1_4)/ir_missing/power
	@cp $(SIGNOFF_OUT_1_4)/power/instances.tsv $(POWER_CASES_1_4)/ir_missing/power/
	@jq 'del(.checks.ir)' $(SIGNOFF_OUT_1_4)/report.json > $(POWER_CASES_1_4)/ir_missing/report.json
	@output=$$($(call ir_drop_estimate_1_4,$(POWER_CASES_1_4)/ir_missing,$(STATED_POWER_1_4))); \
	if [ $$? -ne 0 ] && grep -q '^IR ESTIMATE FAIL' <<< "$$output"; then \
		echo "rejected as expected: ir_missing ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: ir_missing"; exit 1; \
	fi
	@grep -qP '\tfakeram7_256x256\t' $(SIGNOFF_OUT_1_4)/power/instances.tsv \
		|| { echo "could not run: no fakeram7_256x256 in $(SIGNOFF_OUT_1_4)/power/instances.tsv"; exit 1; }
	@output=$$($(call ir_drop_estimate_1_4,$(SIGNOFF_OUT_1_4),signoff/kajaani_txp.limits.toml)); \
	if [ $$? -ne 0 ] && grep -q '^FAIL no stated power .*fakeram7_256x256' <<< "$$output"; then \
		echo "rejected as expected: wide_unstated ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: wide_unstated"; exit 1; \
	fi

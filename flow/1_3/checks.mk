# ==============================================================================
# checks.mk
# Own checks of the 1 GHz grade
# ==============================================================================

# The checks of 1.2 (flow/1_2/layout.mk, flow/1_2/checks.mk) on the final
# views of the grade and its constraint files, each with its damaged cases.

CHECKS_1_3_DIR    := $(BUILD)/checks_1_3
FINAL_DB_1_3       = $(LAYOUT_1_3)/$(FINAL_1_3_STAGE).odb
HOLD_STAGES_1_3   ?= cts route post_route
CHECKS_LIMITS_1_3 ?= signoff/kajaani_txp.limits.toml

CHECKS_1_3 := equiv_1_3 equiv_cases_1_3 scan_1_3 four_state_1_3 four_state_cases_1_3 crossings_1_3 crossing_cases_1_3 slvt_1_3 \
              post_route_checked_1_3 post_route_cases_1_3 hold_cells_1_3 hold_cells_cases_1_3 \
              ss_setup_1_3 ss_setup_cases_1_3 power_1_3 power_cases_1_3

.PHONY: $(CHECKS_1_3) signoff_power_1_3

# The crossing constraints are given on the command line alone, so that a
# value left in the environment never reaches the reports of 1.0 to 1.2.
unexport CROSSING_SDC

# ------------------------------------------------------------------------------
# Equivalence, scan and reset state
# ------------------------------------------------------------------------------

EQUIV_1_3_DIR := $(BUILD)/equiv_1_3

equiv_1_3: final_1_3 | $(CHANGE_SRC)/applied
	@mkdir -p $(EQUIV_1_3_DIR)
	LAYOUT_DIR=$(LAYOUT_1_3) STAGE=$(FINAL_1_3_STAGE) EQUIV_NETLIST=$(EQUIV_1_3_DIR)/final.v \
		$(call lay_out,flow/equiv_netlist.tcl,$(EQUIV_1_3_DIR)/netlist.log)
	$(call prove_equal,$(EQUIV_1_3_DIR),$(EQUIV_1_3_DIR)/final.v,$(GRADE_SYNTH_DIR)/stages,$(LANES),$(CHANGE_RTL))

# Damaged case: the grade's netlist with its first AND2x2 cell turned into
# an OR2x2 must not be proved equal to the RTL.
equiv_cases_1_3: equiv_1_3
	@mkdir -p $(EQUIV_1_3_DIR)/case
	@sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(EQUIV_1_3_DIR)/final.v > $(EQUIV_1_3_DIR)/case/and_to_or.v
	@if cmp -s $(EQUIV_1_3_DIR)/final.v $(EQUIV_1_3_DIR)/case/and_to_or.v; then \
		echo "no AND2x2_ASAP7_75t_R cell in $(EQUIV_1_3_DIR)/final.v"; exit 1; \
	fi
	@status=0; $(call prove_equal,$(EQUIV_1_3_DIR)/case/work,$(EQUIV_1_3_DIR)/case/and_to_or.v,$(GRADE_SYNTH_DIR)/stages,$(LANES),$(CHANGE_RTL)) \
		> $(EQUIV_1_3_DIR)/case/prove.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "not rejected: the grade's netlist with one AND2x2 turned into an OR2x2"; exit 1; \
	elif [ $$status -ne 1 ]; then \
		echo "could not run: no difference found and no proof (status $$status), see $(EQUIV_1_3_DIR)/case/prove.log"; exit 1; \
	fi
	@echo "rejected as expected: the grade's netlist with one AND2x2 turned into an OR2x2 ($$(tail -n 1 $(EQUIV_1_3_DIR)/case/prove.log))"

scan_1_3: final_1_3
	python3 tests/scan/scan_check.py $(FINAL_1_3)/kajaani_txp.v $(LAYOUT_1_3)/scan_chains.txt --work $(BUILD)/scan_1_3
	SCAN_CASES_DIR=$(BUILD)/scan_cases_1_3 tests/cases/scan/run.sh $(FINAL_1_3)/kajaani_txp.v $(LAYOUT_1_3)/scan_chains.txt

# The check names its work folder after the netlist, so the grade's runs
# from a copy of its own and never share the folder of 1.2.
four_state_1_3: final_1_3
	@mkdir -p $(CHECKS_1_3_DIR)
	cp $(FINAL_1_3)/kajaani_txp.v $(CHECKS_1_3_DIR)/kajaani_txp_1_3.v
	tests/four_state/run.sh --netlist $(CHECKS_1_3_DIR)/kajaani_txp_1_3.v

# A copy of the grade's netlist whose host_req_valid driver is cut off the
# port must be rejected.
four_state_cases_1_3: final_1_3
	@mkdir -p $(CHECKS_1_3_DIR)
	@sed 's/\.Y(host_req_valid)/.Y()/' $(FINAL_1_3)/kajaani_txp.v > $(CHECKS_1_3_DIR)/undriven_1_3.v
	@if cmp -s $(FINAL_1_3)/kajaani_txp.v $(CHECKS_1_3_DIR)/undriven_1_3.v; then \
		echo "no driver of host_req_valid found in $(FINAL_1_3)/kajaani_txp.v"; exit 1; \
	fi
	@if tests/four_state/run.sh --netlist $(CHECKS_1_3_DIR)/undriven_1_3.v > $(CHECKS_1_3_DIR)/four_state_case.log 2>&1; then \
		echo "not rejected: host_req_valid undriven"; exit 1; \
	fi
	@echo "rejected as expected: host_req_valid undriven ($$(grep -m1 'FOUR-STATE' $(CHECKS_1_3_DIR)/four_state_case.log))"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

CROSSING_SDC_1_3   := constraints_1_3/func.sdc
CROSSINGS_1_3_DIR  ?= $(CHECKS_1_3_DIR)
CROSSING_CASES_1_3 := $(BUILD)/crossing_cases_1_3

# Both corners run before the verdict, and the old report is removed first,
# so that a failing run leaves no passing report behind.
crossings_1_3: final_1_3
	@mkdir -p $(CROSSINGS_1_3_DIR)
	@failed=0; \
	for corner in $(CROSSING_CORNERS); do \
		report=$(CROSSINGS_1_3_DIR)/kajaani_txp_crossings_$$corner.rpt; \
		rm -f $$report $$report.new; \
		if ( CORNER=$$corner LAYOUT_DB=$(FINAL_DB_1_3) LAYOUT_SPEF=$(FINAL_1_3)/kajaani_txp.spef \
			CROSSING_SDC=$(CROSSING_SDC_1_3) CROSSING_REPORT=$$report.new \
			$(call lay_out,$(CROSSING_SCRIPT),$(CROSSINGS_1_3_DIR)/crossings_$$corner.log) ) > /dev/null; then \
			mv $$report.new $$report; \
		else \
			failed=1; \
		fi; \
		sed -n -e '/^Constraints/p' -e '/^clock /,/^$$/p' -e '/^direction/,/^$$/p' -e '/^bound /,/^$$/p' -e '/^FAIL/p' \
			-e '/^CROSSING REPORT/p' $$report $$report.new 2>/dev/null; \
		grep -q '^CROSSING REPORT' $$report $$report.new 2>/dev/null \
			|| { echo "CROSSING REPORT FAIL at $$corner, no verdict (log $(CROSSINGS_1_3_DIR)/crossings_$$corner.log)"; failed=1; }; \
	done; \
	exit $$failed

# The damaged cases of 1.0 at SS, on the grade
crossing_cases_1_3: final_1_3
	@rm -rf $(CROSSING_CASES_1_3)
	@mkdir -p $(CROSSING_CASES_1_3)
	@for case in tests/cases/crossing/*.tcl; do \
		name=$$(basename $$case .tcl); \
		( CORNER=SS LAYOUT_DB=$(FINAL_DB_1_3) LAYOUT_SPEF=$(FINAL_1_3)/kajaani_txp.spef \
			CROSSING_SDC=$(CROSSING_SDC_1_3) CROSSING_CASE=$$case CROSSING_REPORT=$(CROSSING_CASES_1_3)/$$name.rpt \
			$(call lay_out,$(CROSSING_SCRIPT),$(CROSSING_CASES_1_3)/$$name.log) ) > /dev/null; \
		if [ $$? -ne 0 ] && grep -q '^CROSSING REPORT FAIL' $(CROSSING_CASES_1_3)/$$name.rpt; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^FAIL' $(CROSSING_CASES_1_3)/$$name.rpt))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

slvt_1_3: final_1_3
	python3 scripts/slvt_share.py $(FINAL_1_3)/kajaani_txp.v
	@if python3 scripts/slvt_share.py tests/cases/flow/slvt_heavy.v > /dev/null; then \
		echo "not rejected: tests/cases/flow/slvt_heavy.v"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/slvt_heavy.v"

# ------------------------------------------------------------------------------
# Post-route sessions
# ------------------------------------------------------------------------------

# The sessions of flow/1_2/post_route.mk on the grade's constraint files:
# every mode at FF against the threshold and at SS against 0, each in a
# session of its own. Every session runs before the verdict, and one without
# a verdict line fails.
# $(call post_route_checks_1_3,DIR,STAGE,THRESHOLD,MODES)
define post_route_checks_1_3
	failed=0; \
	for corner in FF SS; do \
		limit=$(3); [ $$corner = SS ] && limit=0; \
		for mode in $(4); do \
			name=$(1)/$(2)_$${corner}_$$mode; \
			rm -f $$name.rpt; \
			( LAYOUT_DIR=$(1) CORNER=$$corner HOLD_THRESHOLD=$$limit POST_ROUTE_STAGE=$(2) \
				POST_ROUTE_SDC=constraints_1_3/$$mode.sdc POST_ROUTE_REPORT=$$name.rpt \
				$(call lay_out,$(POST_ROUTE_CHECK),$$name.log) ) > /dev/null; \
			status=$$?; \
			verdict=$$(grep -h '^POST-ROUTE' $$name.rpt 2>/dev/null); \
			if [ -z "$$verdict" ]; then verdict="POST-ROUTE FAIL no verdict in $$name.rpt"; fi; \
			echo "$$verdict"; \
			if [ $$status -ne 0 ] || [[ "$$verdict" == *FAIL* ]]; then failed=1; fi; \
		done; \
	done; \
	exit $$failed
endef

post_route_checked_1_3: final_1_3
	@$(call post_route_checks_1_3,$(LAYOUT_1_3),$(FINAL_1_3_STAGE),$(HOLD_THRESHOLD_1_3),func shift)

# A mode without a constraint file of the grade must fail, never pass unread.
post_route_cases_1_3: final_1_3
	@if ( $(call post_route_checks_1_3,$(LAYOUT_1_3),$(FINAL_1_3_STAGE),$(HOLD_THRESHOLD_1_3),absent) ) > /dev/null; then \
		echo "not rejected: the mode absent, without constraints_1_3/absent.sdc"; exit 1; \
	fi
	@echo "rejected as expected: the mode absent, without constraints_1_3/absent.sdc"

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

HOLD_CELLS_CASE_1_3 := $(CHECKS_1_3_DIR)/hold_cells_case

hold_cells_1_3: final_1_3
	@mkdir -p $(CHECKS_1_3_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/hold_cells.py table --layout $(LAYOUT_1_3) \
		--stages $(HOLD_STAGES_1_3) --def $(FINAL_1_3)/kajaani_txp.def \
		--lef $(CHECKS_CELL_LEFS) --bound $(CHECKS_HOLD_BOUND) | tee $(CHECKS_1_3_DIR)/hold_cells.rpt

# The grade's own lists, with a macro of its DEF added to the last stage's
hold_cells_cases_1_3: final_1_3
	@rm -rf $(HOLD_CELLS_CASE_1_3)
	@mkdir -p $(HOLD_CELLS_CASE_1_3)
	@cp $(foreach stage,$(HOLD_STAGES_1_3),$(LAYOUT_1_3)/hold_cells_$(stage).txt) $(HOLD_CELLS_CASE_1_3)/
	@macro=$$(awk '$$1 == "-" && $$3 ~ /^fakeram/ { print $$2; exit }' $(FINAL_1_3)/kajaani_txp.def); \
	if [ -z "$$macro" ]; then echo "no macro in $(FINAL_1_3)/kajaani_txp.def"; exit 1; fi; \
	echo $$macro >> $(HOLD_CELLS_CASE_1_3)/hold_cells_$(lastword $(HOLD_STAGES_1_3)).txt; \
	output=$$($(PYTHON_EXE) scripts/hold_cells.py table --layout $(HOLD_CELLS_CASE_1_3) --stages $(HOLD_STAGES_1_3) \
		--def $(FINAL_1_3)/kajaani_txp.def --lef $(CHECKS_CELL_LEFS) --bound $(CHECKS_HOLD_BOUND)); \
	if [ $$? -ne 0 ] && grep -q '^HOLD CELLS FAIL' <<< "$$output"; then \
		echo "rejected as expected: macro $$macro listed ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: macro $$macro listed"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Setup at SS of the hold stages
# ------------------------------------------------------------------------------

# Each hold stage's input and result timed at SS in the functional mode, on
# the stage's own parasitics: placement for the tree stage, the global-route
# estimate for the input of the route stage, the routed SPEF for the rest.
# Entries are STAGE:INPUT:INPUT_PARASITICS:RESULT_PARASITICS:LIST.
SS_SETUP_STAGES_1_3 ?= 3_cts:3_tree:placement:placement:cts \
                       5_route:4_global:global_routing:5_route.spef:route \
                       6_post_route:5_route:5_route.spef:6_post_route.spef:post_route

# $(call ss_setup_session,STAGE,PARASITICS,LIST,FIGURES)
ss_setup_session = ( CORNER=SS LAYOUT_DIR=$(LAYOUT_1_3) FLOW_SDC=$(FLOW_SDC_1_3) SS_SETUP_STAGE=$(1) \
	SS_SETUP_PARASITICS=$(2) SS_SETUP_HOLD_LIST=$(3) SS_SETUP_FIGURES=$(4) \
	$(call lay_out,flow/1_3/ss_setup.tcl,$(basename $(4)).log) ) > /dev/null

# A SPEF is read from the layout folder, an estimate is made in the session.
ss_setup_parasitics = $(if $(filter %.spef,$(1)),$(LAYOUT_1_3)/$(1),$(1))

ss_setup_1_3: final_1_3
	@mkdir -p $(CHECKS_1_3_DIR)
	@rm -f $(CHECKS_1_3_DIR)/ss_setup*.txt $(CHECKS_1_3_DIR)/ss_setup.rpt
	@$(foreach entry,$(SS_SETUP_STAGES_1_3),$(call ss_setup_entry,$(subst :, ,$(entry))))
	set -o pipefail; $(PYTHON_EXE) scripts/ss_setup_table.py $(CHECKS_1_3_DIR) \
		$(foreach entry,$(SS_SETUP_STAGES_1_3),$(word 2,$(subst :, ,$(entry))):$(word 1,$(subst :, ,$(entry)))) \
		| tee $(CHECKS_1_3_DIR)/ss_setup.rpt

# $(call ss_setup_entry,STAGE INPUT INPUT_PARASITICS RESULT_PARASITICS LIST)
ss_setup_entry = echo "setup at SS: $(word 2,$(1)) and $(word 1,$(1))"; \
	$(call ss_setup_session,$(word 2,$(1)),$(call ss_setup_parasitics,$(word 3,$(1))),,$(CHECKS_1_3_DIR)/ss_setup_$(word 1,$(1))_before.txt) \
		|| echo "no figures of $(word 2,$(1)), see $(CHECKS_1_3_DIR)/ss_setup_$(word 1,$(1))_before.log"; \
	$(call ss_setup_session,$(word 1,$(1)),$(call ss_setup_parasitics,$(word 4,$(1))),$(LAYOUT_1_3)/hold_cells_$(word 5,$(1)).txt,$(CHECKS_1_3_DIR)/ss_setup_$(word 1,$(1)).txt) \
		|| echo "no figures of $(word 1,$(1)), see $(CHECKS_1_3_DIR)/ss_setup_$(word 1,$(1)).log";

# A hold list that names a cell missing from the stage's result must stop
# the session without figures.
SS_SETUP_CASE_1_3 := $(CHECKS_1_3_DIR)/ss_setup_case

ss_setup_cases_1_3: final_1_3
	@rm -rf $(SS_SETUP_CASE_1_3)
	@mkdir -p $(SS_SETUP_CASE_1_3)
	@{ cat $(LAYOUT_1_3)/hold_cells_cts.txt; echo hold_cell_not_placed; } > $(SS_SETUP_CASE_1_3)/hold_cells_cts.txt
	@if $(call ss_setup_session,3_cts,placement,$(SS_SETUP_CASE_1_3)/hold_cells_cts.txt,$(SS_SETUP_CASE_1_3)/figures.txt) \
		|| [ -f $(SS_SETUP_CASE_1_3)/figures.txt ]; then \
		echo "not rejected: hold_cell_not_placed listed at 3_cts"; exit 1; \
	fi
	@grep -m1 'hold cell hold_cell_not_placed' $(SS_SETUP_CASE_1_3)/figures.log > /dev/null \
		|| { echo "stopped without naming the cell: see $(SS_SETUP_CASE_1_3)/figures.log"; exit 1; }
	@echo "rejected as expected: hold_cell_not_placed listed at 3_cts"

# ------------------------------------------------------------------------------
# Power and IR drop estimate
# ------------------------------------------------------------------------------

# POWER_SIGNOFF_1_3 names the sign-off folder that is read: the short run
# below by default, or the whole run of the grade (build/signoff_1_3). The
# short run takes the ir check with the power check, because the estimate
# scales sign-off's own drop.
POWER_RUN_1_3     := $(BUILD)/signoff_1_3_power
POWER_SIGNOFF_1_3 ?= $(POWER_RUN_1_3)
SIGNOFF_CONFIG_1_3 ?= signoff/kajaani_txp_1_3.toml

# The specification's macro powers are for 800 MHz, and scale with the
# clock to 1 GHz.
MACRO_POWER_SCALE_1_3 ?= 1.25

signoff_power_1_3: $(POWER_RUN_1_3)/report.json

$(POWER_RUN_1_3)/report.json: $(FINAL_1_3)/kajaani_txp.gds $(SIGNOFF_CONFIG_1_3)
	rm -f $@
	signoff run $(SIGNOFF_CONFIG_1_3) --only power,ir -j 4 --out $(POWER_RUN_1_3)

# $(call ir_estimate_1_3,SIGNOFF_OUT)
ir_estimate_1_3 = $(PYTHON_EXE) scripts/ir_estimate.py --signoff $(1) --limits $(CHECKS_LIMITS_1_3) \
	--scale $(MACRO_POWER_SCALE_1_3)

power_1_3: $(POWER_SIGNOFF_1_3)/report.json
	@mkdir -p $(CHECKS_1_3_DIR)
	set -o pipefail; $(call power_breakdown,$(POWER_SIGNOFF_1_3),$(LAYOUT_1_3),$(HOLD_STAGES_1_3)) \
		| tee $(CHECKS_1_3_DIR)/power.rpt
	set -o pipefail; $(call ir_estimate_1_3,$(POWER_SIGNOFF_1_3)) | tee $(CHECKS_1_3_DIR)/ir_estimate.rpt

# Two damaged copies of the grade's sign-off output: the instance table
# without the clock gates, and a report without the ir check.
POWER_CASES_1_3 := $(CHECKS_1_3_DIR)/power_cases

power_cases_1_3: $(POWER_SIGNOFF_1_3)/report.json
	@rm -rf $(POWER_CASES_1_3)
	@mkdir -p $(POWER_CASES_1_3)/gates_dropped/power $(POWER_CASES_1_3)/ir_missing/power
	@awk -F'\t' '$$1 !~ /_gate\.u_cell$$/' $(POWER_SIGNOFF_1_3)/power/instances.tsv \
		> $(POWER_CASES_1_3)/gates_dropped/power/instances.tsv
	@cp $(POWER_SIGNOFF_1_3)/report.json $(POWER_CASES_1_3)/gates_dropped/
	@cp $(POWER_SIGNOFF_1_3)/power/instances.tsv $(POWER_CASES_1_3)/ir_missing/power/
	@jq 'del(.checks.ir)' $(POWER_SIGNOFF_1_3)/report.json > $(POWER_CASES_1_3)/ir_missing/report.json
	@output=$$($(call power_breakdown,$(POWER_CASES_1_3)/gates_dropped,$(LAYOUT_1_3),$(HOLD_STAGES_1_3))); \
	if [ $$? -ne 0 ] && grep -q '^POWER BREAKDOWN FAIL' <<< "$$output"; then \
		echo "rejected as expected: gates_dropped ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: gates_dropped"; exit 1; \
	fi
	@output=$$($(call ir_estimate_1_3,$(POWER_CASES_1_3)/ir_missing)); \
	if [ $$? -ne 0 ] && grep -q '^IR ESTIMATE FAIL' <<< "$$output"; then \
		echo "rejected as expected: ir_missing ($$(grep -m1 '^FAIL' <<< "$$output"))"; \
	else \
		echo "not rejected: ir_missing"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# The grade's amended testbench
# ------------------------------------------------------------------------------

# The grade is signed off on tb/ with eco/tb.patch and grade/tb.patch applied
# (make grade_tb_sources), as grade/design.json lists it. ci builds that bench
# and runs reset_transfer at 1.0 ns, the run whose reset lands on a clk_ring
# edge (coincidences of the ring master's sampling, specification 2.10).
GRADE_BENCH_TESTS_1_3 := reset_transfer

grade_bench_ci_1_3: grade_tb_sources
	$(call short_bench,$(BUILD)/grade/ci,grade/design.json,1.0,$(GRADE_BENCH_TESTS_1_3))

.PHONY: grade_bench_ci_1_3

# Damaged case: the same run on a copy whose ring node no longer gates
# ring_out_valid with its reset (tests/cases/bench_1_3/ring_gate_removed.patch)
# must fail with the ring master's message.
GRADE_BENCH_CASE_1_3 := $(BUILD)/grade/ci_case

grade_bench_cases_1_3: grade_tb_sources
	@rm -rf $(GRADE_BENCH_CASE_1_3) && mkdir -p $(GRADE_BENCH_CASE_1_3)/src
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_BENCH_CASE_1_3)/src/
	@patch -p1 -s -F0 -d $(GRADE_BENCH_CASE_1_3)/src < tests/cases/bench_1_3/ring_gate_removed.patch \
		|| { echo "could not run: ring_gate_removed.patch does not apply exactly"; exit 1; }
	@sed -e 's|$(BUILD)/eco/src/|$(GRADE_BENCH_CASE_1_3)/src/|g' -e 's|$(GRADE_SRC)/|$(GRADE_BENCH_CASE_1_3)/src/|g' \
		grade/design.json > $(GRADE_BENCH_CASE_1_3)/design.json
	@grep -q '$(GRADE_BENCH_CASE_1_3)/src/rtl/txp_ring_node.sv' $(GRADE_BENCH_CASE_1_3)/design.json \
		|| { echo "could not run: the case's design file names no patched RTL"; exit 1; }
	@if $(call short_bench,$(GRADE_BENCH_CASE_1_3)/work,$(GRADE_BENCH_CASE_1_3)/design.json,1.0,$(GRADE_BENCH_TESTS_1_3)) \
		> $(GRADE_BENCH_CASE_1_3)/case.log 2>&1; then \
		echo "not rejected: ring_gate_removed"; exit 1; \
	fi
	@grep '^FAIL .*ring_out_valid high in ring reset' $(GRADE_BENCH_CASE_1_3)/case.log \
		|| { echo "could not run: ring_gate_removed"; tail -5 $(GRADE_BENCH_CASE_1_3)/case.log; exit 1; }
	@echo "rejected as expected: ring_gate_removed"

.PHONY: grade_bench_cases_1_3

# Mutants and coverage of the grade's sign-off run, mutant by mutant against
# those that the released bench of 1.1 caught at 1.25 ns in run 39
# (tests/bench_1_3/mutants_run39.csv, compare_mutants.py).
GRADE_SIGNOFF_1_3    ?= $(BUILD)/signoff_1_3
GRADE_MUTANT_CASE_1_3 := $(BUILD)/grade/mutant_case

grade_mutants_1_3:
	python3 tests/bench_1_3/compare_mutants.py $(GRADE_SIGNOFF_1_3)

.PHONY: grade_mutants_1_3

# Damaged case: the same output with the first mutant that run 39 caught
# turned to survived must be reported as a loss.
grade_mutants_cases_1_3:
	@[ -f $(GRADE_SIGNOFF_1_3)/mutants/mutants.csv ] && [ -f $(GRADE_SIGNOFF_1_3)/report.json ] \
		|| { echo "could not run: no mutants.csv and report.json in $(GRADE_SIGNOFF_1_3)"; exit 1; }
	@rm -rf $(GRADE_MUTANT_CASE_1_3) && mkdir -p $(GRADE_MUTANT_CASE_1_3)/mutants
	@number=$$(grep -m1 -E '^[0-9]+,(all|control),caught,' tests/bench_1_3/mutants_run39.csv | cut -d, -f1); \
	sed -E "s/^($$number,(all|control)),caught,/\1,survived,/" $(GRADE_SIGNOFF_1_3)/mutants/mutants.csv \
		> $(GRADE_MUTANT_CASE_1_3)/mutants/mutants.csv; \
	if cmp -s $(GRADE_SIGNOFF_1_3)/mutants/mutants.csv $(GRADE_MUTANT_CASE_1_3)/mutants/mutants.csv; then \
		echo "could not run: mutant $$number is not caught in $(GRADE_SIGNOFF_1_3)"; exit 1; \
	fi; \
	cp $(GRADE_SIGNOFF_1_3)/report.json $(GRADE_MUTANT_CASE_1_3)/; \
	if python3 tests/bench_1_3/compare_mutants.py $(GRADE_MUTANT_CASE_1_3) > $(GRADE_MUTANT_CASE_1_3).log 2>&1; then \
		echo "not rejected: mutant $$number turned to survived"; exit 1; \
	fi; \
	grep "^LOSS mutant $$number of draw" $(GRADE_MUTANT_CASE_1_3).log \
		|| { echo "could not run: mutant comparison"; tail -3 $(GRADE_MUTANT_CASE_1_3).log; exit 1; }; \
	echo "rejected as expected: mutant $$number turned to survived"

.PHONY: grade_mutants_cases_1_3

# ------------------------------------------------------------------------------
# Port slack for the integration notes
# ------------------------------------------------------------------------------

# Worst setup at SS and hold at FF of each functional port group of the
# routed grade, one session a corner (flow/1_3/port_slack.tcl). A figure
# table, not a check: sign-off judges the slack.
port_slack_1_3: final_1_3
	@mkdir -p $(CHECKS_1_3_DIR)
	@for corner in SS FF; do \
		CORNER=$$corner LAYOUT_DIR=$(LAYOUT_1_3) FLOW_SDC=$(FLOW_SDC_1_3) PORT_SLACK_STAGE=$(FINAL_1_3_STAGE) \
			PORT_SLACK_SPEF=$(LAYOUT_1_3)/$(FINAL_1_3_STAGE).spef PORT_SLACK_OUT=$(CHECKS_1_3_DIR)/port_slack_$$corner.txt \
			$(call lay_out,flow/1_3/port_slack.tcl,$(CHECKS_1_3_DIR)/port_slack_$$corner.log) || exit 1; \
	done
	@cat $(CHECKS_1_3_DIR)/port_slack_SS.txt $(CHECKS_1_3_DIR)/port_slack_FF.txt

.PHONY: port_slack_1_3

# ==============================================================================
# function.mk
# Sources, synthesis and function checks of release 1.7
# ==============================================================================

.PHONY: sources_1_7 synth_1_7 bench_1_7 bench_8_1_7 faults_1_7 ci_1_7 mutants_1_7 mutants_cases_1_7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 1.7 is the RTL of 1.6 with repair/rtl.patch, and its bench the
# bench of 1.6 with repair/tb.patch, applied to a copy.
SRC_1_7     := $(BUILD)/src_1_7
PATCHES_1_7 := $(PATCHES_1_6) repair/rtl.patch repair/tb.patch
RTL_1_7      = $(addprefix $(SRC_1_7)/,$(RTL)) $(SRC_1_7)/rtl/txp_sram_256x256.sv
SYNTH_1_7   := $(BUILD)/synth_1_7
NETLIST_1_7 ?= $(SYNTH_1_7)/kajaani_txp.v

sources_1_7: $(SRC_1_7)/applied

$(SRC_1_7)/inputs.sha: FORCE
	$(call stamp,sources 1.7,$(RTL) $(wildcard tb/*) $(PATCHES_1_7))

$(SRC_1_7)/applied: $(SRC_1_7)/inputs.sha
	rm -rf $(SRC_1_7)/rtl $(SRC_1_7)/tb
	cp -r rtl tb $(SRC_1_7)/
	for patch in $(PATCHES_1_7); do \
		patch -p1 -s -F0 -d $(SRC_1_7) < $$patch || exit 1; \
	done
	@find $(SRC_1_7) -name '*.orig' -delete
	touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The script and constraints of 1.4, as for 1.6
synth_1_7: $(SYNTH_1_7)/kajaani_txp.v

$(SYNTH_1_7)/inputs.sha: FORCE | $(SRC_1_7)/applied
	$(call stamp,LANES=$(LANES),$(RTL_1_7) $(SDC_1_4) tools/synth_1_4.tcl)

$(SYNTH_1_7)/kajaani_txp.v: $(SYNTH_1_7)/inputs.sha
	rm -rf $(SYNTH_1_7)/stages
	$(call synthesize_1_4,$(SYNTH_1_7),$(LANES),$(RTL_1_7))

# ------------------------------------------------------------------------------
# Bench at both sizes
# ------------------------------------------------------------------------------

# repair/design.json holds the twelve runs of 1.6, which are all that
# sign-off takes. These targets add the runs of the configuration cases of
# 1.6 and those of the five faults of 1.6 in a design file of their own.
BENCH_DIR_1_7   := $(BUILD)/bench_1_7
FAULT_RUNS_1_7  := "+test=held_port" "+test=held_swap" "+test=ring_reset_access" "+test=core_reset_frame"

$(BENCH_DIR_1_7)/design.json: repair/design.json tests/bench_1_6/bench_design.py
	@mkdir -p $(@D)
	python3 tests/bench_1_6/bench_design.py repair/design.json $@ --add $(CONFIG_RUNS_1_6) $(FAULT_RUNS_1_7)

bench_1_7: $(SRC_1_7)/applied $(BENCH_DIR_1_7)/design.json
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(BENCH_DIR_1_7)/design.json BENCH_LANES=16 BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(BENCH_DIR_1_7)/16 $(SRC_1_7)/tb/run_bench.sh

bench_8_1_7: $(SRC_1_7)/applied $(BENCH_DIR_1_7)/design.json
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(BENCH_DIR_1_7)/design.json BENCH_LANES=8 BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(BENCH_DIR_1_7)/8 $(SRC_1_7)/tb/run_bench.sh

# ------------------------------------------------------------------------------
# Faults of 1.6
# ------------------------------------------------------------------------------

# The bench of 1.7 on the RTL of 1.6 is the damaged case: every fault run
# must end on a BENCH FAIL line there, at both sizes, where the same runs
# pass on 1.7. A bench that does not build, or a run without a verdict
# line, is an error and never counts as a rejection. The ID is the same in
# both releases, so the bench of 1.7 runs on the RTL of 1.6 unchanged. Both
# sizes are built at once, because each build takes minutes.
FAULTS_DIR_1_7 := $(BUILD)/faults_1_7
FAULTS_RTL_1_7 ?= $(SRC_1_6)/rtl

faults_1_7: bench_1_7 bench_8_1_7 $(SRC_1_6)/applied
	@rm -rf $(FAULTS_DIR_1_7) && mkdir -p $(FAULTS_DIR_1_7)
	@sed 's|$(SRC_1_7)/rtl/|$(FAULTS_RTL_1_7)/|' $(BENCH_DIR_1_7)/design.json > $(FAULTS_DIR_1_7)/design.json
	@grep -q '"$(FAULTS_RTL_1_7)/kajaani_txp.sv"' $(FAULTS_DIR_1_7)/design.json \
		|| { echo "could not run: no design file on $(FAULTS_RTL_1_7)"; exit 1; }
	@for lanes in 16 8; do \
		BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(FAULTS_DIR_1_7)/design.json BENCH_LANES=$$lanes \
			BENCH_THREADS=$(BENCH_JOBS) BENCH_WORK=$(FAULTS_DIR_1_7)/$$lanes \
			$(SRC_1_7)/tb/run_bench.sh $(FAULT_RUNS_1_7) > $(FAULTS_DIR_1_7)/bench_$$lanes.log 2>&1 & \
	done; \
	wait
	@failed=0; \
	for lanes in 16 8; do \
		work=$(FAULTS_DIR_1_7)/$$lanes; \
		if [ ! -x $$work/obj/bench ]; then \
			echo "could not run: the bench did not build on $(FAULTS_RTL_1_7) at $$lanes lanes"; \
			head -5 $(FAULTS_DIR_1_7)/bench_$$lanes.log; failed=1; continue; \
		fi; \
		for plusargs in $(FAULT_RUNS_1_7); do \
			name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
			passing=$(BENCH_DIR_1_7)/$$lanes/run.$$name.log; \
			failing=$$work/run.$$name.log; \
			if ! tail -n 20 $$passing 2> /dev/null | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL' $$passing; then \
				echo "$$lanes lanes: $$name does not pass on 1.7 ($$passing)"; failed=1; \
			elif [ ! -f $$failing ]; then \
				echo "could not run: $$name on $(FAULTS_RTL_1_7) at $$lanes lanes left no log"; failed=1; \
			elif grep -q '^BENCH FAIL' $$failing; then \
				echo "$$lanes lanes: rejected as expected: $$name, $$(grep -m1 '^BENCH FAIL' $$failing | cut -c 1-160)"; \
			elif tail -n 20 $$failing | grep -q '^BENCH PASS'; then \
				echo "$$lanes lanes: not rejected: $$name passes on $(FAULTS_RTL_1_7)"; failed=1; \
			else \
				echo "could not run: $$name on $(FAULTS_RTL_1_7) at $$lanes lanes ended without a verdict ($$failing)"; failed=1; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAULTS FAIL: see above"; exit 1; fi; \
	echo "FAULTS PASS: every fault run passes on 1.7 and fails on $(FAULTS_RTL_1_7) at 16 and 8 lanes"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# One fault run, short and with no plusargs of its own, on the RTL of 1.7
# and on that of 1.6, both built at once.
CI_DIR_1_7 := $(BUILD)/bench_1_7/ci
CI_RUN_1_7 ?= held_port

ci_1_7: $(SRC_1_7)/applied $(SRC_1_6)/applied
	@rm -rf $(CI_DIR_1_7) && mkdir -p $(CI_DIR_1_7)
	@sed 's|$(SRC_1_7)/rtl/|$(SRC_1_6)/rtl/|' repair/design.json > $(CI_DIR_1_7)/design_1_6.json
	@grep -q '"$(SRC_1_6)/rtl/kajaani_txp.sv"' $(CI_DIR_1_7)/design_1_6.json \
		|| { echo "could not run: no design file on the RTL of 1.6"; exit 1; }
	@$(call short_bench,$(CI_DIR_1_7)/1_7,repair/design.json,1.25,$(CI_RUN_1_7)) > $(CI_DIR_1_7)/1_7.log 2>&1 & \
	$(call short_bench,$(CI_DIR_1_7)/1_6,$(CI_DIR_1_7)/design_1_6.json,1.25,$(CI_RUN_1_7)) > $(CI_DIR_1_7)/1_6.log 2>&1; \
	status_1_6=$$?; wait $$!; status_1_7=$$?; \
	cat $(CI_DIR_1_7)/1_7.log; \
	if [ $$status_1_7 -ne 0 ]; then echo "ci_1_7: $(CI_RUN_1_7) fails on the RTL of 1.7"; exit 1; fi; \
	if [ $$status_1_6 -eq 0 ]; then echo "not rejected: the RTL of 1.6 under $(CI_RUN_1_7)"; exit 1; fi; \
	if ! grep -q '^FAIL  $(CI_RUN_1_7): BENCH FAIL' $(CI_DIR_1_7)/1_6.log; then \
		echo "could not run: $(CI_RUN_1_7) on the RTL of 1.6"; tail -5 $(CI_DIR_1_7)/1_6.log; exit 1; \
	fi; \
	echo "rejected as expected: the RTL of 1.6 under $(CI_RUN_1_7),"; \
	grep '^FAIL  $(CI_RUN_1_7)' $(CI_DIR_1_7)/1_6.log | cut -c 1-200

# ------------------------------------------------------------------------------
# Mutants and coverage against 1.6
# ------------------------------------------------------------------------------

# Every mutant that the sign-off of 1.6 caught, outside the lines that
# repair/rtl.patch replaces, must be caught by the sign-off of 1.7. The
# draw of 1.7 is made anew from its own sources, so a mutant of 1.6 that it
# does not hold (13 and 100 in run 119) counts only with an own bench run of
# its patch in tests/bench_1_7/mutants on the RTL of 1.7, which must fail the
# run that caught it in 1.6, or any other. tests/bench_1_7/mutants_1_6.csv is
# sign-off's mutants/mutants.csv of kajaani_txp_1_6 from run 120 (--only
# bench,coverage,mutants on the RTL of 1.6, 4 jobs), and
# tests/bench_1_7/uncovered_1_6.txt its coverage/uncovered.txt, each with the
# path before rtl/ taken out and nothing else altered. Coverage is compared
# point by point, since the patch removes lines: every point that the
# sign-off of 1.7 leaves uncovered must be one that 1.6 left uncovered
# (99.692% of the lines and 98.502% of the branches in runs 97 and 120).
MUTANTS_SIGNOFF_1_7 ?= $(BUILD)/signoff_1_7
MUTANTS_1_6         := tests/bench_1_7/mutants_1_6.csv
UNCOVERED_1_6       := tests/bench_1_7/uncovered_1_6.txt
MUTANT_CASE_1_7     := $(BUILD)/mutants_1_7/one_survived
COVERAGE_CASE_1_7   := $(BUILD)/mutants_1_7/one_uncovered
MUTANTS_OWN_1_7     := $(BUILD)/mutants_own_1_7
MUTANT_PATCHES_1_7  := $(sort $(wildcard tests/bench_1_7/mutants/*.patch))
MUTANT_VERDICTS_1_7 := $(MUTANTS_OWN_1_7)/verdicts.csv

# $(call compare_mutants_1_7,SIGNOFF_OUT,VERDICTS)
compare_mutants_1_7 = python3 tests/bench_1_6/compare_mutants.py --reference $(MUTANTS_1_6) --patch repair/rtl.patch \
	--sources $(SRC_1_7)/rtl --releases 1.6 1.7 --uncovered $(UNCOVERED_1_6) --own $(2) \
	--own-patches tests/bench_1_7/mutants --own-label "run 120" $(1)

$(MUTANT_VERDICTS_1_7): $(SRC_1_7)/applied repair/design.json $(MUTANT_PATCHES_1_7) \
                        tests/bench_1_4/run_own_mutants.sh $(MUTANTS_1_6)
	MUTANT_REFERENCE=$(MUTANTS_1_6) MUTANT_DESIGN=repair/design.json MUTANT_LABEL="run 120" \
		BENCH_THREADS=$(BENCH_JOBS) tests/bench_1_4/run_own_mutants.sh $(SRC_1_7) $(MUTANTS_OWN_1_7) \
		$(MUTANT_PATCHES_1_7)

mutants_1_7: $(SRC_1_7)/applied $(MUTANT_VERDICTS_1_7)
	$(call compare_mutants_1_7,$(MUTANTS_SIGNOFF_1_7),$(MUTANT_VERDICTS_1_7))

# The same output with one mutant that both caught turned to survived, with
# one more point left uncovered (the first line of txp_cfg.sv that both
# cover), and the own verdicts with each catch turned to survived must
# each be reported as a loss.
mutants_cases_1_7: $(SRC_1_7)/applied $(MUTANT_VERDICTS_1_7)
	@[ -f $(MUTANTS_SIGNOFF_1_7)/mutants/mutants.csv ] && [ -f $(MUTANTS_SIGNOFF_1_7)/report.json ] \
		&& [ -f $(MUTANTS_SIGNOFF_1_7)/coverage/uncovered.txt ] \
		|| { echo "could not run: no mutants.csv, report.json and uncovered.txt in $(MUTANTS_SIGNOFF_1_7)"; exit 1; }
	@rm -rf $(MUTANT_CASE_1_7) $(COVERAGE_CASE_1_7)
	@number=$$(python3 tests/cases/bench_1_6/one_survived.py $(MUTANTS_SIGNOFF_1_7) $(MUTANT_CASE_1_7) \
		--reference $(MUTANTS_1_6) --patch repair/rtl.patch) \
		|| { echo "could not run: no damaged copy of $(MUTANTS_SIGNOFF_1_7)"; exit 1; }; \
	mkdir -p $(MUTANT_CASE_1_7)/coverage && cp $(MUTANTS_SIGNOFF_1_7)/coverage/uncovered.txt $(MUTANT_CASE_1_7)/coverage/; \
	if $(call compare_mutants_1_7,$(MUTANT_CASE_1_7),$(MUTANT_VERDICTS_1_7)) > $(MUTANT_CASE_1_7).log 2>&1; then \
		echo "not rejected: mutant $$number turned to survived"; exit 1; \
	fi; \
	grep "^LOSS .* survived in 1.7 as mutant $$number:" $(MUTANT_CASE_1_7).log \
		|| { echo "could not run: mutant comparison"; tail -3 $(MUTANT_CASE_1_7).log; exit 1; }; \
	echo "rejected as expected: mutant $$number turned to survived"
	@mkdir -p $(COVERAGE_CASE_1_7)/mutants $(COVERAGE_CASE_1_7)/coverage
	@cp $(MUTANTS_SIGNOFF_1_7)/mutants/mutants.csv $(COVERAGE_CASE_1_7)/mutants/
	@cp $(MUTANTS_SIGNOFF_1_7)/report.json $(COVERAGE_CASE_1_7)/
	@cp $(MUTANTS_SIGNOFF_1_7)/coverage/uncovered.txt $(COVERAGE_CASE_1_7)/coverage/
	@line=$$(awk '/^ *(assign|logic) / { print NR; exit }' $(SRC_1_7)/rtl/txp_cfg.sv); \
	[ -n "$$line" ] || { echo "could not run: no assign or logic line in txp_cfg.sv"; exit 1; }; \
	printf '%s\ttxp_cfg\tline\t%s\n' "$(SRC_1_7)/rtl/txp_cfg.sv:$$line" "$$(sed -n "$${line}p" $(SRC_1_7)/rtl/txp_cfg.sv)" \
		>> $(COVERAGE_CASE_1_7)/coverage/uncovered.txt; \
	if $(call compare_mutants_1_7,$(COVERAGE_CASE_1_7),$(MUTANT_VERDICTS_1_7)) > $(COVERAGE_CASE_1_7).log 2>&1; then \
		echo "not rejected: txp_cfg.sv:$$line left uncovered"; exit 1; \
	fi; \
	grep "^LOSS rtl/txp_cfg.sv:$$line (line) is not covered in 1.7" $(COVERAGE_CASE_1_7).log \
		|| { echo "could not run: coverage comparison"; tail -3 $(COVERAGE_CASE_1_7).log; exit 1; }; \
	echo "rejected as expected: txp_cfg.sv:$$line left uncovered"
	@sed -E '2,$$ s/^([0-9]+,[^,]+,)caught,([0-9a-f]+),.*/\1survived,\2,/' $(MUTANT_VERDICTS_1_7) > $(MUTANTS_OWN_1_7)/survived_case.csv
	@if cmp -s $(MUTANT_VERDICTS_1_7) $(MUTANTS_OWN_1_7)/survived_case.csv; then \
		echo "could not run: no caught verdict in $(MUTANT_VERDICTS_1_7)"; exit 1; \
	fi
	@if $(call compare_mutants_1_7,$(MUTANTS_SIGNOFF_1_7),$(MUTANTS_OWN_1_7)/survived_case.csv) \
		> $(MUTANTS_OWN_1_7)/survived_case.log 2>&1; then \
		echo "not rejected: own verdicts turned to survived"; exit 1; \
	fi; \
	grep -q "^LOSS mutant .* absent from the draw of 1.7, survived in its own run" $(MUTANTS_OWN_1_7)/survived_case.log \
		|| { echo "could not run: own verdicts"; tail -3 $(MUTANTS_OWN_1_7)/survived_case.log; exit 1; }; \
	echo "rejected as expected: own verdicts turned to survived ($$(grep -c '^LOSS' $(MUTANTS_OWN_1_7)/survived_case.log) losses)"

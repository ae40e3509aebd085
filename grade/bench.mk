# ==============================================================================
# bench.mk
# Trials of an amended testbench for the 1 GHz grade
# ==============================================================================

# The amendment is a third patch on the patched copy of change 1.1, and the
# grade's design file lists the bench that it gives (build/grade/src/tb), so
# that the grade is signed off on it. Every trial has a design file and a
# configuration of its own.

# Read once, also when a recursive make names this file beside a Makefile
# that includes it.
ifndef GRADE_BENCH_MK
GRADE_BENCH_MK := 1

GRADE_TB_PATCH      ?= grade/tb.patch
GRADE_DIR           := $(BUILD)/grade
GRADE_SRC           := $(GRADE_DIR)/src
GRADE_TRIALS        := $(GRADE_DIR)/trials
GRADE_MAKE          := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f grade/bench.mk
GRADE_SIGNOFF_JOBS  ?= 6
GRADE_BENCH_THREADS ?= 4

.PHONY: grade_tb_sources grade_trial_configs grade_trials grade_trial_summary grade_trial_mutants grade_trial_cases \
	grade_lead_trace grade_lead_trace_cases

# ------------------------------------------------------------------------------
# Amended sources
# ------------------------------------------------------------------------------

grade_tb_sources: $(GRADE_SRC)/applied

# The copy of 1.1 is hashed after change_sources has brought it up to date,
# so its file names are left to the shell.
$(GRADE_SRC)/inputs.sha: FORCE | $(CHANGE_SRC)/applied
	$(call stamp,grade sources $(GRADE_TB_PATCH),$(CHANGE_SRC)/rtl/* $(CHANGE_SRC)/tb/* $(GRADE_TB_PATCH))

# A patch that needs fuzz was written against other text, so -F0 refuses it.
$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r $(CHANGE_SRC)/rtl $(CHANGE_SRC)/tb $(GRADE_SRC)/
	patch -p1 -F0 --forward -s -d $(GRADE_SRC) < $(GRADE_TB_PATCH) \
		|| { rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $@; echo "$(GRADE_TB_PATCH) does not apply exactly"; exit 1; }
	@find $(GRADE_SRC) -name '*.orig' -delete
	touch $@

# ------------------------------------------------------------------------------
# Trial descriptions and configurations
# ------------------------------------------------------------------------------

# Folders of the trials, by clk_core period (tests/bench_1_3/trial_configs.py)
GRADE_TRIAL_PERIODS := 0_9 1_0 1_1 1_25

grade_trial_configs: $(GRADE_TRIALS)/configs.done

$(GRADE_TRIALS)/configs.sha: FORCE
	$(call stamp,trial configurations,tests/bench_1_3/trial_configs.py grade/design.json eco/design.json \
		signoff/kajaani_txp_1_3.toml signoff/kajaani_txp_1_1.toml)

$(GRADE_TRIALS)/configs.done: $(GRADE_TRIALS)/configs.sha
	python3 tests/bench_1_3/trial_configs.py --source $(GRADE_SRC) --out $(GRADE_TRIALS)
	@for period in $(GRADE_TRIAL_PERIODS); do \
		signoff validate $(GRADE_TRIALS)/$$period/signoff.toml > $(GRADE_TRIALS)/$$period/validate.log 2>&1 \
			|| { cat $(GRADE_TRIALS)/$$period/validate.log; exit 1; }; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

# Every run has its own output folder, since a run empties it first. The
# trial at 1.25 ns reads the netlists of 1.1, the others those of the grade.
GRADE_GATE_CHECKS     := bench,gatesim
GRADE_COVERAGE_CHECKS := coverage,mutants
GRADE_NETLISTS_1_1    := $(BUILD)/eco/synth/kajaani_txp.v $(BUILD)/final_1_1/kajaani_txp.v
GRADE_NETLISTS_1_3    := $(BUILD)/synth_1_3/kajaani_txp.v $(BUILD)/final_1_3/kajaani_txp.v $(BUILD)/final_1_3/kajaani_txp.gds

# $(call grade_signoff,PERIOD_FOLDER,CHECKS,OUT_FOLDER)
grade_signoff = start=$$(date +%s); \
	signoff run $(GRADE_TRIALS)/$(1)/signoff.toml --only $(2) -j $(GRADE_SIGNOFF_JOBS) \
		--out $(GRADE_TRIALS)/$(1)/$(3) > $(GRADE_TRIALS)/$(1)/$(3).log 2>&1; \
	status=$$?; \
	echo "$(2) at $(subst _,.,$(1)) ns: $$(tail -1 $(GRADE_TRIALS)/$(1)/$(3).log) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

GRADE_GATE_STEPS     := $(addprefix grade_trial_gates_,$(GRADE_TRIAL_PERIODS))
GRADE_COVERAGE_STEPS := $(addprefix grade_trial_coverage_,$(GRADE_TRIAL_PERIODS))

.PHONY: $(GRADE_GATE_STEPS) $(GRADE_COVERAGE_STEPS)

# The netlists are checked, not made: the layouts of 1.1 and the grade are
# built by make signoff alone.
$(GRADE_GATE_STEPS): grade_trial_gates_%: $(GRADE_TRIALS)/configs.done $(GRADE_SRC)/applied
	@for netlist in $(if $(filter 1_25,$*),$(GRADE_NETLISTS_1_1),$(GRADE_NETLISTS_1_3)); do \
		[ -f $$netlist ] || { echo "no netlist $$netlist for the trial at $(subst _,.,$*) ns"; exit 1; }; \
	done
	@$(call grade_signoff,$*,$(GRADE_GATE_CHECKS),bench_gatesim)

$(GRADE_COVERAGE_STEPS): grade_trial_coverage_%: $(GRADE_TRIALS)/configs.done $(GRADE_SRC)/applied
	@$(call grade_signoff,$*,$(GRADE_COVERAGE_CHECKS),coverage_mutants)

# ------------------------------------------------------------------------------
# Runs of the bench script on the RTL
# ------------------------------------------------------------------------------

# One build at each size serves the runs of every period, each with its own
# logs. An argument that names no run builds the bench alone.
$(GRADE_TRIALS)/bench_%/obj/bench: $(GRADE_SRC)/applied $(GRADE_TRIALS)/configs.done
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(GRADE_TRIALS)/1_0/design.json BENCH_LANES=$* \
		BENCH_THREADS=$(GRADE_BENCH_THREADS) BENCH_WORK=$(GRADE_TRIALS)/bench_$* \
		$(GRADE_SRC)/tb/run_bench.sh +build_only > $(GRADE_TRIALS)/bench_$*.log 2>&1 \
		|| { cat $(GRADE_TRIALS)/bench_$*.log; exit 1; }
	touch $@

# The bench script adds +period_ns=1.25 after BENCH_PLUSARGS, and the bench
# takes the first +period_ns, so the trial's period given here holds.
# $(call grade_bench,PERIOD_FOLDER,LANES,LOG_FOLDER,PLUSARGS,RUN_PATTERN)
grade_bench = rm -rf $(3) && mkdir -p $(3) && \
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(GRADE_TRIALS)/$(1)/design.json BENCH_LANES=$(2) BENCH_REUSE=1 \
	BENCH_WORK=$(GRADE_TRIALS)/bench_$(2) BENCH_LOGS=$(3) BENCH_PLUSARGS="+period_ns=$(subst _,.,$(1)) $(4)" \
	$(GRADE_SRC)/tb/run_bench.sh $(5) > $(3)/bench.log 2>&1; \
	status=$$?; cat $(3)/bench.log; [ $$status -eq 0 ]

GRADE_LANES_STEPS := $(addprefix grade_trial_lanes_8_,$(GRADE_TRIAL_PERIODS))
GRADE_NUDGE_STEPS := $(addprefix grade_trial_nudge_,$(GRADE_TRIAL_PERIODS))

.PHONY: $(GRADE_LANES_STEPS) $(GRADE_NUDGE_STEPS)

$(GRADE_LANES_STEPS): grade_trial_lanes_8_%: $(GRADE_TRIALS)/bench_8/obj/bench
	@echo "twelve runs at $(subst _,.,$*) ns, LANES = 8"
	@$(call grade_bench,$*,8,$(GRADE_TRIALS)/$*/lanes_8,,)

# Placed reset coincidences moved by GRADE_NUDGES picoseconds, at 16 lanes
GRADE_NUDGES       ?= -1 +1
grade_nudge_folder  = nudge_$(subst -,minus_,$(subst +,plus_,$(1)))

$(GRADE_NUDGE_STEPS): grade_trial_nudge_%: $(GRADE_TRIALS)/bench_16/obj/bench
	@status=0; \
	for nudge in $(foreach nudge,$(GRADE_NUDGES),$(nudge):$(call grade_nudge_folder,$(nudge))); do \
		echo "reset_transfer at $(subst _,.,$*) ns, +reset_nudge_ps=$${nudge%%:*}"; \
		( $(call grade_bench,$*,16,$(GRADE_TRIALS)/$*/$${nudge##*:},+reset_nudge_ps=$${nudge%%:*},test=reset_transfer) ) \
			|| status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Summary and comparison with run 39
# ------------------------------------------------------------------------------

GRADE_PERIODS          ?= $(GRADE_TRIAL_PERIODS)
GRADE_COVERAGE_PERIODS ?= 1_25 1_0
GRADE_PARTS            ?= bench_gatesim lanes_8 $(foreach nudge,$(GRADE_NUDGES),$(call grade_nudge_folder,$(nudge)))

grade_trial_summary:
	python3 tests/bench_1_3/trial_summary.py --trials $(GRADE_TRIALS) --periods $(GRADE_PERIODS) \
		--parts $(GRADE_PARTS) --out $(GRADE_TRIALS)/summary.txt

grade_trial_mutants:
	@status=0; \
	for period in $(GRADE_COVERAGE_PERIODS); do \
		echo "coverage and mutants at $$period ns against run 39" | tr _ .; \
		python3 tests/bench_1_3/compare_mutants.py $(GRADE_TRIALS)/$$period/coverage_mutants || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Leave-one-out
# ------------------------------------------------------------------------------

# The amendment with one of its three parts taken out
# (tests/bench_1_3/without_f1.patch to without_f3.patch) must fail some run
# at 1.0 ns, so that each part is needed. without_f3_rule.patch takes out
# only F3's LOST_LINE rule and keeps the sweep across a time-out. The other
# trial periods are run too and reported. A copy that does not build, or
# whose runs end without a verdict, is an error and not a failure.
GRADE_LEAVE_OUT        := f1 f2 f3 f3_rule
GRADE_LEAVE_OUT_OTHERS := 0.9 1.1 1.25

.PHONY: grade_leave_one_out

grade_leave_one_out: $(GRADE_SRC)/applied $(GRADE_TRIALS)/configs.done
	@status=0; \
	for part in $(GRADE_LEAVE_OUT); do \
		work=$(GRADE_DIR)/without_$$part; \
		rm -rf $$work; mkdir -p $$work/src; \
		cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $$work/src/; \
		if ! patch -p1 -F0 -s -d $$work/src < tests/bench_1_3/without_$$part.patch; then \
			echo "does not apply: tests/bench_1_3/without_$$part.patch"; status=1; continue; \
		fi; \
		sed 's|$(GRADE_SRC)/|'$$work'/src/|g' $(GRADE_TRIALS)/1_0/design.json > $$work/design.json; \
		for period in 1.0 $(GRADE_LEAVE_OUT_OTHERS); do \
			logs=$$work/p$$period; \
			BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$$work/design.json BENCH_THREADS=$(GRADE_BENCH_THREADS) BENCH_WORK=$$work \
				BENCH_LOGS=$$logs BENCH_REUSE=1 BENCH_PLUSARGS="+period_ns=$$period" $$work/src/tb/run_bench.sh > $$work/bench_$$period.log 2>&1; \
			if ! grep -q ' passed, ' $$work/bench_$$period.log || grep -q '^0 passed, 0 failed' $$work/bench_$$period.log; then \
				echo "could not run: tests/bench_1_3/without_$$part.patch at $$period ns"; tail -5 $$work/bench_$$period.log; status=1; continue 2; \
			fi; \
			failing=$$(grep '^FAIL' $$work/bench_$$period.log | cut -c1-200); \
			echo "without_$$part at $$period ns: $$(tail -1 $$work/bench_$$period.log)"; \
			[ -n "$$failing" ] && echo "$$failing"; \
			if [ $$period = 1.0 ] && [ -z "$$failing" ]; then \
				echo "passes at 1.0 ns, so the part is not shown to be needed: tests/bench_1_3/without_$$part.patch"; status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# All trials
# ------------------------------------------------------------------------------

# Every step runs even after one fails. At most two sign-off runs, and two
# bench scripts, run at once.
grade_trials:
	@failed=""; \
	$(GRADE_MAKE) -k -j 2 $(addprefix grade_trial_lanes_8_,$(GRADE_PERIODS)) \
		$(if $(GRADE_NUDGES),$(addprefix grade_trial_nudge_,$(GRADE_PERIODS))) || failed="$$failed bench_runs"; \
	$(GRADE_MAKE) -k -j 2 $(addprefix grade_trial_gates_,$(GRADE_PERIODS)) \
		$(addprefix grade_trial_coverage_,$(GRADE_COVERAGE_PERIODS)) || failed="$$failed signoff_runs"; \
	$(GRADE_MAKE) grade_trial_summary || failed="$$failed summary"; \
	if [ -n "$(GRADE_COVERAGE_PERIODS)" ]; then \
		$(GRADE_MAKE) grade_trial_mutants || failed="$$failed mutants"; \
	fi; \
	if [ -n "$$failed" ]; then echo "grade trials failed:$$failed"; exit 1; fi; \
	echo "grade trials passed"

# ------------------------------------------------------------------------------
# Every piece of evidence for the amendment
# ------------------------------------------------------------------------------

# The trials, the damaged inputs of their scripts, the leave-one-out and the
# broken designs (tests/cases/bench_1_3/cases.mk), about 70 minutes at
# -j 6. Outside ci and make signoff, which it would take far past their aims.
.PHONY: grade_candidate

grade_candidate:
	@failed=""; \
	for step in grade_trials grade_trial_cases grade_leave_one_out grade_broken_designs; do \
		$(GRADE_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "candidate evidence failed:$$failed"; exit 1; fi; \
	echo "candidate evidence passed"

# ------------------------------------------------------------------------------
# Damaged inputs of the own scripts
# ------------------------------------------------------------------------------

# A copy of a trial's mutants with the first mutant caught in run 39 turned
# to survived, and a copy of a trial's 8-lane logs with every count of
# core_edge_on_sample set to 0.
GRADE_CASE_MUTANTS ?= $(GRADE_TRIALS)/1_25/coverage_mutants
GRADE_CASE_LOGS    ?= $(GRADE_TRIALS)/1_25
GRADE_CASES        := $(GRADE_TRIALS)/cases

grade_trial_cases:
	@rm -rf $(GRADE_CASES) && mkdir -p $(GRADE_CASES)/mutants/mutants $(GRADE_CASES)/summary/trial
	@[ -f $(GRADE_CASE_MUTANTS)/mutants/mutants.csv ] && [ -f $(GRADE_CASE_MUTANTS)/report.json ] \
		|| { echo "could not run: no mutants.csv and report.json in $(GRADE_CASE_MUTANTS)"; exit 1; }
	@number=$$(grep -m1 -E '^[0-9]+,(all|control),caught,' tests/bench_1_3/mutants_run39.csv | cut -d, -f1); \
	sed -E "s/^($$number,(all|control)),caught,/\1,survived,/" $(GRADE_CASE_MUTANTS)/mutants/mutants.csv \
		> $(GRADE_CASES)/mutants/mutants/mutants.csv; \
	if cmp -s $(GRADE_CASE_MUTANTS)/mutants/mutants.csv $(GRADE_CASES)/mutants/mutants/mutants.csv; then \
		echo "could not run: mutant $$number is not caught in $(GRADE_CASE_MUTANTS)"; exit 1; \
	fi; \
	cp $(GRADE_CASE_MUTANTS)/report.json $(GRADE_CASES)/mutants/; \
	if python3 tests/bench_1_3/compare_mutants.py $(GRADE_CASES)/mutants > $(GRADE_CASES)/mutants.log 2>&1; then \
		echo "not rejected: mutant $$number turned to survived"; exit 1; \
	fi; \
	grep "^LOSS mutant $$number of draw" $(GRADE_CASES)/mutants.log \
		|| { echo "could not run: mutant comparison"; tail -3 $(GRADE_CASES)/mutants.log; exit 1; }; \
	echo "rejected as expected: mutant $$number turned to survived"
	@cp -r $(GRADE_CASE_LOGS)/design.json $(GRADE_CASE_LOGS)/lanes_8 $(GRADE_CASES)/summary/trial/
	@grep -l '^COINCIDENCE core_edge_on_sample [1-9]' $(GRADE_CASES)/summary/trial/lanes_8/run.*.log > /dev/null \
		|| { echo "could not run: no nonzero core_edge_on_sample count in $(GRADE_CASE_LOGS)/lanes_8"; exit 1; }
	@sed -i -E 's/^COINCIDENCE core_edge_on_sample [0-9]+/COINCIDENCE core_edge_on_sample 0/' \
		$(GRADE_CASES)/summary/trial/lanes_8/run.*.log
	@if python3 tests/bench_1_3/trial_summary.py --trials $(GRADE_CASES)/summary --periods trial --parts lanes_8 \
		--out $(GRADE_CASES)/summary.txt > $(GRADE_CASES)/summary.log 2>&1; then \
		echo "not rejected: core_edge_on_sample set to 0"; exit 1; \
	fi
	@grep "^core_edge_on_sample is 0 over" $(GRADE_CASES)/summary.log \
		|| { echo "could not run: trial summary"; tail -3 $(GRADE_CASES)/summary.log; exit 1; }
	@echo "rejected as expected: core_edge_on_sample set to 0"

# ------------------------------------------------------------------------------
# Trace of the TICK writes of counterexamples
# ------------------------------------------------------------------------------

# A copy of the amended sources with the displays of
# tests/bench_1_3/lead_trace.patch is built once and runs counterexamples at
# each period, and lead_trace.py reads every log. The copy never signs
# anything off. A run that fails, or a log that lead_trace.py rejects, fails
# the step after the other periods have run.
GRADE_LEAD_DIR     := $(GRADE_DIR)/lead_trace
GRADE_LEAD_PERIODS ?= 0.9 1.0 1.25
GRADE_LEAD_START   ?= 259

grade_lead_trace: $(GRADE_SRC)/applied
	@work=$(GRADE_LEAD_DIR); summary=$$work/summary.txt; \
	rm -rf $$work && mkdir -p $$work/src; \
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $$work/src/; \
	patch -p1 -F0 -s -d $$work/src < tests/bench_1_3/lead_trace.patch \
		|| { echo "does not apply: tests/bench_1_3/lead_trace.patch"; exit 1; }; \
	sed -e 's|$(BUILD)/eco/src/|'$$work'/src/|g' -e 's|$(GRADE_SRC)/|'$$work'/src/|g' grade/design.json > $$work/design.json; \
	echo "TICK writes of counterexamples on the trace copy" > $$summary; \
	status=0; \
	for period in $(GRADE_LEAD_PERIODS); do \
		logs=$$work/p$$period; trace=$$work/trace_$$period; \
		BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$$work/design.json BENCH_THREADS=$(GRADE_BENCH_THREADS) BENCH_WORK=$$work \
			BENCH_LOGS=$$logs BENCH_REUSE=1 BENCH_PLUSARGS="+period_ns=$$period" \
			$$work/src/tb/run_bench.sh test=counterexamples > $$work/bench_$$period.log 2>&1; \
		run=$$?; \
		if [ ! -x $$work/obj/bench ]; then \
			echo "bench did not build"; tail -5 $$work/bench_$$period.log; exit 1; \
		fi; \
		printf '\nclk_core %s ns\n' $$period >> $$summary; \
		if [ $$run -ne 0 ]; then \
			echo "counterexamples failed at $$period ns"; tail -3 $$work/bench_$$period.log; \
			echo "run failed" >> $$summary; status=1; continue; \
		fi; \
		if python3 tests/bench_1_3/lead_trace.py $$logs/run.test=counterexamples.log --period $$period \
			--expect-start $(GRADE_LEAD_START) > $$trace.txt 2> $$trace.err; then \
			sed -n '/^Counts over/,$$p' $$trace.txt >> $$summary; \
		else \
			cat $$trace.err; cat $$trace.err >> $$summary; status=1; \
		fi; \
	done; \
	cat $$summary; \
	exit $$status

# The log of 1.0 ns must be read as it is, and rejected with its first LEAD
# RELEASE line taken out, with a LEAD VISIT line cut short, or when read as a
# run at 1.25 ns.
GRADE_LEAD_CASE_LOG ?= $(GRADE_LEAD_DIR)/p1.0/run.test=counterexamples.log
GRADE_LEAD_CASES    := $(GRADE_LEAD_DIR)/cases

grade_lead_trace_cases:
	@cases=$(GRADE_LEAD_CASES); log=$(GRADE_LEAD_CASE_LOG); \
	rm -rf $$cases && mkdir -p $$cases; \
	[ -f $$log ] || { echo "could not run: no log $$log"; exit 1; }; \
	python3 tests/bench_1_3/lead_trace.py $$log --period 1.0 > $$cases/intact.out 2>&1 \
		|| { echo "could not run: the log itself is rejected"; tail -1 $$cases/intact.out; exit 1; }; \
	reject() { \
		if cmp -s $$log $$cases/$$1.log && [ $$2 = 1.0 ]; then echo "could not run: $$3 leaves the log as it was"; return 1; fi; \
		if python3 tests/bench_1_3/lead_trace.py $$cases/$$1.log --period $$2 > $$cases/$$1.out 2>&1; then \
			echo "not rejected: $$3"; return 1; \
		fi; \
		grep -q "$$4" $$cases/$$1.out || { echo "could not run: $$3"; tail -3 $$cases/$$1.out; return 1; }; \
		echo "rejected as expected: $$3 ($$(tail -1 $$cases/$$1.out | sed 's/^[^:]*: [^:]*: //'))"; \
	}; \
	sed '0,/^LEAD RELEASE /{/^LEAD RELEASE /d}' $$log > $$cases/release_removed.log; \
	sed '0,/^LEAD VISIT /s/^\(LEAD VISIT .*\) lost [0-9]*$$/\1/' $$log > $$cases/visit_cut.log; \
	cp $$log $$cases/other_period.log; \
	reject release_removed 1.0 "first LEAD RELEASE line removed" ": no RELEASE$$" || exit 1; \
	reject visit_cut 1.0 "LEAD VISIT line cut short" "cannot be parsed: LEAD VISIT" || exit 1; \
	reject other_period 1.25 "log of 1.0 ns read as 1.25 ns" "not 1.250 ns$$" || exit 1

endif

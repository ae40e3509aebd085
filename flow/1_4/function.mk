# ==============================================================================
# function.mk
# Function checks of release 1.4 and its rehearsal
# ==============================================================================

.PHONY: model_compare_1_4 model_compare_cases_1_4 bench_8_1_4 bench_figures_cases_1_4 equiv_rtl_1_4 \
        equiv_rtl_cases_1_4 wide_ci_1_4 mutants_1_4 mutants_cases_1_4 metal_sources synth_metal_1_4 \
        metal_bench_1_4 metal_bench_cases_1_4

# ------------------------------------------------------------------------------
# Model of the wide macro
# ------------------------------------------------------------------------------

# The project's model of fakeram7_256x256 runs beside two locked
# fakeram_256x128 models with the data split at bit 128, and the read data
# is compared in four states after every cycle. The verdict is the bench's
# own line. A run that prints none did not build or did not end.
MODEL_DIR_1_4  := $(BUILD)/model_1_4
MODEL_1_4      ?= wide/sim/fakeram7_256x256.v
MODEL_WORK_1_4 ?= $(MODEL_DIR_1_4)/model
MODEL_CASE_1_4 := tests/cases/model_1_4/or_writes.v

model_compare_1_4:
	@mkdir -p $(MODEL_WORK_1_4)
	@printf '%s\n' sim/fakeram_256x128.v $(MODEL_1_4) tests/model_1_4/model_compare_tb.sv > $(MODEL_WORK_1_4)/files.f
	@log=$(MODEL_WORK_1_4)/compare.log; status=0; \
	$(call simulate,$(MODEL_WORK_1_4)/files.f,model_compare_tb,$$log) || status=$$?; \
	grep -E '^(cycles|MISMATCH|  model|  reference)' $$log | head -16; \
	if [ $$status -eq 0 ] && grep -q '^MODEL COMPARISON PASS' $$log; then \
		grep '^MODEL COMPARISON PASS' $$log; exit 0; \
	fi; \
	if grep -q 'MODEL COMPARISON FAIL' $$log; then \
		grep -o -m 1 'MODEL COMPARISON FAIL.*' $$log; \
	else \
		tail -5 $$log; echo "MODEL COMPARISON FAIL: the run of $(MODEL_1_4) ended without a verdict"; \
	fi; \
	exit 1

# A model that ORs its writes must be rejected with mismatches.
model_compare_cases_1_4:
	@mkdir -p $(MODEL_DIR_1_4)
	@if $(MAKE) --no-print-directory model_compare_1_4 MODEL_1_4=$(MODEL_CASE_1_4) \
		MODEL_WORK_1_4=$(MODEL_DIR_1_4)/or_writes > $(MODEL_DIR_1_4)/or_writes.log 2>&1; then \
		echo "not rejected: $(MODEL_CASE_1_4)"; exit 1; \
	fi
	@verdict=$$(grep -o -m 1 'MODEL COMPARISON FAIL: [0-9]* mismatches.*' $(MODEL_DIR_1_4)/or_writes/compare.log) \
		|| { echo "could not run: $(MODEL_CASE_1_4)"; tail -5 $(MODEL_DIR_1_4)/or_writes.log; exit 1; }; \
	echo "rejected as expected: $(MODEL_CASE_1_4) ($$verdict)"

# ------------------------------------------------------------------------------
# Bench at eight lanes
# ------------------------------------------------------------------------------

# The locked bench of 1.1 on the RTL of 1.4 at LANES = 8, where equivalence
# with 1.1 does not hold by design, then the workload's figures against
# 1.1's at eight lanes.
BENCH_8_DIR_1_4 := $(BUILD)/wide/bench_8
WORKLOAD_8_1_4  := $(BENCH_8_DIR_1_4)/run.test=workload.log

bench_8_1_4: $(WIDE_SRC)/applied
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=wide/design.json BENCH_LANES=8 BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(BENCH_8_DIR_1_4) $(WIDE_SRC)/tb/run_bench.sh
	python3 tests/bench_1_4/bench_figures.py $(WORKLOAD_8_1_4)

# A workload log with one poll fewer in 16 slots must be rejected.
bench_figures_cases_1_4:
	@[ -f $(WORKLOAD_8_1_4) ] || { echo "could not run: no $(WORKLOAD_8_1_4) (make bench_8_1_4)"; exit 1; }
	@case=$(BUILD)/wide/figures_case.log; \
	sed -E 's/^FIGURE combined_polls_per_16_slots 7\.000$$/FIGURE combined_polls_per_16_slots 6.000/' \
		$(WORKLOAD_8_1_4) > $$case; \
	if cmp -s $$case $(WORKLOAD_8_1_4); then echo "could not run: no poll figure of 7.000 to lower"; exit 1; fi; \
	if python3 tests/bench_1_4/bench_figures.py $$case > $$case.out 2>&1; then \
		echo "not rejected: polls lowered to 6.000"; exit 1; \
	fi; \
	grep -q '^WORSE polls in 16 slots' $$case.out || { echo "could not run: figure check"; tail -3 $$case.out; exit 1; }; \
	echo "rejected as expected: polls lowered to 6.000 ($$(tail -1 $$case.out))"

# ------------------------------------------------------------------------------
# Equivalence of the RTL with 1.1 at sixteen lanes
# ------------------------------------------------------------------------------

# The reference is the RTL of 1.1 with each pair of fakeram_256x128 taken
# into one fakeram7_256x256 of the same instance path (pairs.patch and
# txp_sram_pair.sv, used in the proof only). Every macro is cut at its pins,
# so the wide macro's enable, write, address and write data must equal the
# pair's, and its read data stands for both halves.
EQUIV_RTL_1_4      := $(BUILD)/equiv_rtl_1_4
EQUIV_RTL_CASE_1_4 := tests/cases/equiv_rtl_1_4/halves_swapped.patch

$(EQUIV_RTL_1_4)/golden.f: $(CHANGE_SRC)/applied tests/equiv_rtl_1_4/pairs.patch tests/equiv_rtl_1_4/txp_sram_pair.sv
	rm -rf $(EQUIV_RTL_1_4)/golden && mkdir -p $(EQUIV_RTL_1_4)/golden
	cp -r $(CHANGE_SRC)/rtl $(EQUIV_RTL_1_4)/golden/
	patch -p1 -s -F0 -d $(EQUIV_RTL_1_4)/golden < tests/equiv_rtl_1_4/pairs.patch
	printf '%s\n' $(addprefix $(EQUIV_RTL_1_4)/golden/,$(RTL)) tests/equiv_rtl_1_4/txp_sram_pair.sv > $@

equiv_rtl_1_4: $(EQUIV_RTL_1_4)/golden.f $(WIDE_SRC)/applied
	@printf '%s\n' $(WIDE_RTL) > $(EQUIV_RTL_1_4)/candidate.f
	$(call prove_rtl_equal,$(EQUIV_RTL_1_4)/proof,16,$(EQUIV_RTL_1_4)/golden.f,$(EQUIV_RTL_1_4)/candidate.f)

# The wide macro with its halves swapped at the pins passes the bench, since
# each word is read back as written, and must fail the proof with a
# difference. No answer is an error, not a rejection.
equiv_rtl_cases_1_4: $(EQUIV_RTL_1_4)/golden.f $(WIDE_SRC)/applied
	@work=$(EQUIV_RTL_1_4)/halves_swapped; \
	rm -rf $$work && mkdir -p $$work/src && cp -r $(WIDE_SRC)/rtl $$work/src/ \
		&& patch -p1 -s -F0 -d $$work/src < $(EQUIV_RTL_CASE_1_4) \
		|| { echo "could not run: $(EQUIV_RTL_CASE_1_4) does not apply"; exit 1; }; \
	printf '%s\n' $(subst $(WIDE_SRC)/,$$work/src/,$(WIDE_RTL)) > $$work/candidate.f; \
	status=0; \
	$(call prove_rtl_equal,$$work/proof,16,$(EQUIV_RTL_1_4)/golden.f,$$work/candidate.f) > $$work/proof.log 2>&1 \
		|| status=$$?; \
	if [ $$status -eq 0 ]; then echo "not rejected: $(EQUIV_RTL_CASE_1_4)"; exit 1; fi; \
	if [ $$status -ne 1 ]; then \
		echo "could not run: $(EQUIV_RTL_CASE_1_4) gave no answer (exit $$status)"; tail -3 $$work/proof.log; exit 1; \
	fi; \
	echo "rejected as expected: $(EQUIV_RTL_CASE_1_4), a difference (exit 1):" \
		"$$(grep -m 1 -o 'Found difference for PO: [^ ]*' $$work/proof/run_settled.log)"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The model comparison and the lanes run of the locked bench on the RTL of
# 1.4 at sixteen lanes, which reads and writes both wide macros.
wide_ci_1_4: model_compare_1_4 $(WIDE_SRC)/applied
	$(call short_bench,$(BUILD)/wide/ci_bench,wide/design.json,1.25,lanes)

# ------------------------------------------------------------------------------
# Mutants against 1.2
# ------------------------------------------------------------------------------

# Every mutant that run 47 caught for 1.2, outside the lines that
# wide/rtl.patch removes or replaces, must be caught by the sign-off of 1.4,
# and coverage must be at least 1.2's (tests/bench_1_4/compare_mutants.py).
# A mutant is found by its change text, with its line moved as the patch
# moves it, since numbers shift when the draw takes in a mutant of new code.
MUTANTS_SIGNOFF_1_4 ?= $(BUILD)/signoff_1_4
MUTANT_CASE_1_4     := $(BUILD)/wide/mutant_case

# A caught mutant that the draw of 1.4 leaves out is run on its own, as a
# patch of the sources of 1.4 in tests/bench_1_4/mutants, first with the run
# that caught it in run 47 and then with every run. It counts as caught only
# when its own run caught it and the unchanged sources pass that run.
MUTANTS_OWN_1_4      := $(BUILD)/mutants_own_1_4
MUTANT_PATCHES_1_4   := $(sort $(wildcard tests/bench_1_4/mutants/*.patch))
MUTANT_VERDICTS_1_4  := $(MUTANTS_OWN_1_4)/verdicts.csv

$(MUTANT_VERDICTS_1_4): $(WIDE_SRC)/applied wide/design.json $(MUTANT_PATCHES_1_4) \
                        tests/bench_1_4/run_own_mutants.sh tests/bench_1_4/mutants_run47.csv
	BENCH_THREADS=$(BENCH_JOBS) tests/bench_1_4/run_own_mutants.sh $(WIDE_SRC) $(MUTANTS_OWN_1_4) \
		$(MUTANT_PATCHES_1_4)

mutants_1_4: $(MUTANT_VERDICTS_1_4)
	python3 tests/bench_1_4/compare_mutants.py $(MUTANTS_SIGNOFF_1_4) --own $(MUTANT_VERDICTS_1_4)

# The same output with one mutant that both caught turned to survived must
# be reported as a loss of that mutant, and so must an absent mutant whose
# own verdict is turned to survived.
mutants_cases_1_4: $(MUTANT_VERDICTS_1_4)
	@[ -f $(MUTANTS_SIGNOFF_1_4)/mutants/mutants.csv ] && [ -f $(MUTANTS_SIGNOFF_1_4)/report.json ] \
		|| { echo "could not run: no mutants.csv and report.json in $(MUTANTS_SIGNOFF_1_4)"; exit 1; }
	@rm -rf $(MUTANT_CASE_1_4)
	@number=$$(python3 tests/cases/mutants_1_4/one_survived.py $(MUTANTS_SIGNOFF_1_4) $(MUTANT_CASE_1_4)) \
		|| { echo "could not run: no damaged copy of $(MUTANTS_SIGNOFF_1_4)"; exit 1; }; \
	if python3 tests/bench_1_4/compare_mutants.py $(MUTANT_CASE_1_4) --own $(MUTANT_VERDICTS_1_4) \
		> $(MUTANT_CASE_1_4).log 2>&1; then \
		echo "not rejected: mutant $$number turned to survived"; exit 1; \
	fi; \
	grep "^LOSS .* survived in 1.4 as mutant $$number:" $(MUTANT_CASE_1_4).log \
		|| { echo "could not run: mutant comparison"; tail -3 $(MUTANT_CASE_1_4).log; exit 1; }; \
	echo "rejected as expected: mutant $$number turned to survived"
	@case=$(MUTANTS_OWN_1_4)/survived_case; \
	sed -E '2,$$ s/^([0-9]+,[^,]+,)caught,([0-9a-f]+),.*/\1survived,\2,/' $(MUTANT_VERDICTS_1_4) > $$case.csv; \
	number=$$(diff $(MUTANT_VERDICTS_1_4) $$case.csv | sed -nE '0,/^> / s/^> ([0-9]+),.*/\1/p'); \
	[ -n "$$number" ] || { echo "could not run: no caught verdict in $(MUTANT_VERDICTS_1_4)"; exit 1; }; \
	if python3 tests/bench_1_4/compare_mutants.py $(MUTANTS_SIGNOFF_1_4) --own $$case.csv > $$case.log 2>&1; then \
		echo "not rejected: own verdict of mutant $$number turned to survived"; exit 1; \
	fi; \
	grep "^LOSS mutant $$number .* absent from the draw of 1.4, survived in its own run " $$case.log \
		|| { echo "could not run: mutant comparison with $$case.csv"; tail -3 $$case.log; exit 1; }; \
	echo "rejected as expected: own verdict of mutant $$number turned to survived"

# ------------------------------------------------------------------------------
# Rehearsal sources and synthesis
# ------------------------------------------------------------------------------

# The rehearsal raises the revision byte of the ID register to 0x7A02 in a
# copy of the RTL of 1.4, and its bench is the locked testbench with the
# model's ID raised alike.
METAL_SRC     := $(BUILD)/wide/metal/src
METAL_PATCHES := eco/rtl.patch wide/rtl.patch $(wildcard eco/tb.patch) wide/metal/rtl.patch wide/metal/tb.patch
METAL_RTL      = $(addprefix $(METAL_SRC)/,$(RTL)) $(METAL_SRC)/rtl/txp_sram_256x256.sv
SYNTH_METAL_1_4 := $(BUILD)/synth_metal_1_4

metal_sources: $(METAL_SRC)/applied

$(METAL_SRC)/inputs.sha: FORCE
	$(call stamp,metal sources,$(RTL) $(wildcard tb/*) $(METAL_PATCHES))

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sha
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
		patch -p1 -s -F0 -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@find $(METAL_SRC) -name '*.orig' -delete
	touch $@

synth_metal_1_4: $(SYNTH_METAL_1_4)/kajaani_txp.v

$(SYNTH_METAL_1_4)/inputs.sha: FORCE | $(METAL_SRC)/applied
	$(call stamp,LANES=$(LANES),$(METAL_RTL) $(SDC_1_4) tools/synth_1_4.tcl)

$(SYNTH_METAL_1_4)/kajaani_txp.v: $(SYNTH_METAL_1_4)/inputs.sha
	rm -rf $(SYNTH_METAL_1_4)/stages
	$(call synthesize_1_4,$(SYNTH_METAL_1_4),$(LANES),$(METAL_RTL))

# ------------------------------------------------------------------------------
# Rehearsal bench
# ------------------------------------------------------------------------------

# The registers and lanes runs of the rehearsal's bench on its RTL, and, as
# the damaged case, the locked bench without the ID patch on the same RTL,
# whose registers run must fail.
METAL_BENCH_DIR := $(BUILD)/wide/metal/bench
METAL_CASE_DIR  := $(BUILD)/wide/metal/case

metal_bench_1_4: $(METAL_SRC)/applied
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=wide/metal/design.json BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(METAL_BENCH_DIR) $(METAL_SRC)/tb/run_bench.sh test=registers test=lanes

metal_bench_cases_1_4: $(METAL_SRC)/applied $(WIDE_SRC)/applied
	@rm -rf $(METAL_CASE_DIR) && mkdir -p $(METAL_CASE_DIR)
	@sed 's|$(METAL_SRC)/tb/|$(WIDE_SRC)/tb/|g' wide/metal/design.json > $(METAL_CASE_DIR)/design.json
	@BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(METAL_CASE_DIR)/design.json BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(METAL_CASE_DIR) $(WIDE_SRC)/tb/run_bench.sh test=registers > $(METAL_CASE_DIR)/bench.log 2>&1; \
	if ! grep -q ' passed, ' $(METAL_CASE_DIR)/bench.log || grep -q '^0 passed, 0 failed' $(METAL_CASE_DIR)/bench.log; then \
		echo "could not run: bench without the ID patch"; tail -5 $(METAL_CASE_DIR)/bench.log; exit 1; \
	fi; \
	if ! grep -q '^FAIL  +test=registers' $(METAL_CASE_DIR)/bench.log; then \
		echo "not rejected: rehearsal RTL under the bench without wide/metal/tb.patch"; exit 1; \
	fi; \
	echo "rejected as expected: rehearsal RTL under the bench without wide/metal/tb.patch,"; \
	grep '^FAIL  +test=registers' $(METAL_CASE_DIR)/bench.log

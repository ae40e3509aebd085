# ==============================================================================
# function.mk
# Sources, synthesis and function checks of release 1.6
# ==============================================================================

.PHONY: sources_1_6 synth_1_6 bench_1_6 bench_8_1_6 displaced_1_6 ci_1_6 mutants_1_6 mutants_cases_1_6

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 1.6 is the RTL of 1.5 with metal_eco/rtl.patch, and its bench the
# locked testbench with the patches of 1.1 and 1.6, applied to a copy.
SRC_1_6     := $(BUILD)/src_1_6
PATCHES_1_6 := eco/rtl.patch wide/rtl.patch eco/tb.patch metal_eco/rtl.patch metal_eco/tb.patch
RTL_1_6      = $(addprefix $(SRC_1_6)/,$(RTL)) $(SRC_1_6)/rtl/txp_sram_256x256.sv
SYNTH_1_6   := $(BUILD)/synth_1_6

sources_1_6: $(SRC_1_6)/applied

$(SRC_1_6)/inputs.sha: FORCE
	$(call stamp,sources 1.6,$(RTL) $(wildcard tb/*) $(PATCHES_1_6))

$(SRC_1_6)/applied: $(SRC_1_6)/inputs.sha
	rm -rf $(SRC_1_6)/rtl $(SRC_1_6)/tb
	cp -r rtl tb $(SRC_1_6)/
	for patch in $(PATCHES_1_6); do \
		patch -p1 -s -F0 -d $(SRC_1_6) < $$patch || exit 1; \
	done
	@find $(SRC_1_6) -name '*.orig' -delete
	touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The script and constraints of 1.4, as for the rehearsal
synth_1_6: $(SYNTH_1_6)/kajaani_txp.v

$(SYNTH_1_6)/inputs.sha: FORCE | $(SRC_1_6)/applied
	$(call stamp,LANES=$(LANES),$(RTL_1_6) $(SDC_1_4) tools/synth_1_4.tcl)

$(SYNTH_1_6)/kajaani_txp.v: $(SYNTH_1_6)/inputs.sha
	rm -rf $(SYNTH_1_6)/stages
	$(call synthesize_1_4,$(SYNTH_1_6),$(LANES),$(RTL_1_6))

# ------------------------------------------------------------------------------
# Bench at both sizes
# ------------------------------------------------------------------------------

# Sign-off takes twelve runs at most, and metal_eco/design.json holds the
# twelve of 1.5. These targets add the directed and random cases of a
# configuration beside a due revisit in a design file of their own.
BENCH_DIR_1_6   := $(BUILD)/bench_1_6
CONFIG_RUNS_1_6 := "+test=config_revisit" "+test=config_revisit_random +seed=1" \
                   "+test=config_revisit_random +seed=2"

$(BENCH_DIR_1_6)/design.json: metal_eco/design.json tests/bench_1_6/bench_design.py
	@mkdir -p $(@D)
	python3 tests/bench_1_6/bench_design.py metal_eco/design.json $@ --add $(CONFIG_RUNS_1_6)

bench_1_6: $(SRC_1_6)/applied $(BENCH_DIR_1_6)/design.json
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(BENCH_DIR_1_6)/design.json BENCH_LANES=16 BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(BENCH_DIR_1_6)/16 $(SRC_1_6)/tb/run_bench.sh

bench_8_1_6: $(SRC_1_6)/applied $(BENCH_DIR_1_6)/design.json
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(BENCH_DIR_1_6)/design.json BENCH_LANES=8 BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(BENCH_DIR_1_6)/8 $(SRC_1_6)/tb/run_bench.sh

# ------------------------------------------------------------------------------
# Displaced revisits on 1.5 and 1.6
# ------------------------------------------------------------------------------

# The bench of 1.6 on the RTL of 1.5 is the damaged case: its new runs must
# fail and count displaced revisits, where the same runs on 1.6 pass and
# count none. The fetch run's trials of an activation beside a revisit count
# them too. The copy's model expects the ID of 1.5, because the first ID
# read of every run would otherwise fail it before any slot is checked.
BENCH15_DIR_1_6 := $(BUILD)/bench15_1_6
DISPLACED_RUNS  := test=config_revisit test=fetch
DISPLACED_TESTS := config_revisit config_revisit_random fetch

$(BENCH15_DIR_1_6)/design.json: $(BENCH_DIR_1_6)/design.json $(SRC_1_6)/applied $(WIDE_SRC)/applied
	rm -rf $(BENCH15_DIR_1_6)/src && mkdir -p $(BENCH15_DIR_1_6)/src
	cp -r $(WIDE_SRC)/rtl $(SRC_1_6)/tb $(BENCH15_DIR_1_6)/src/
	sed -i "s/ID_VALUE = 16'h7A03;/ID_VALUE = 16'h7A01;/" $(BENCH15_DIR_1_6)/src/tb/txp_ref_model.sv
	grep -q "ID_VALUE = 16'h7A01;" $(BENCH15_DIR_1_6)/src/tb/txp_ref_model.sv
	sed 's|$(SRC_1_6)/rtl/|$(BENCH15_DIR_1_6)/src/rtl/|; s|$(SRC_1_6)/tb/|$(BENCH15_DIR_1_6)/src/tb/|' \
		$(BENCH_DIR_1_6)/design.json > $@

displaced_1_6: bench_1_6 bench_8_1_6 $(BENCH15_DIR_1_6)/design.json
	@for lanes in 16 8; do \
		BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(BENCH15_DIR_1_6)/design.json BENCH_LANES=$$lanes \
			BENCH_THREADS=$(BENCH_JOBS) BENCH_WORK=$(BENCH15_DIR_1_6)/$$lanes \
			$(BENCH15_DIR_1_6)/src/tb/run_bench.sh $(DISPLACED_RUNS) > $(BENCH15_DIR_1_6)/bench_$$lanes.log 2>&1; \
		grep -E '^(PASS|FAIL) ' $(BENCH15_DIR_1_6)/bench_$$lanes.log | cut -c 1-160 | sed "s/^/1.5, $$lanes lanes: /"; \
	done
	python3 tests/bench_1_6/displaced.py --runs $(DISPLACED_TESTS) \
		--passing $(BENCH_DIR_1_6)/16 $(BENCH_DIR_1_6)/8 --failing $(BENCH15_DIR_1_6)/16 $(BENCH15_DIR_1_6)/8

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The directed case on the RTL of 1.6 must pass, and on the RTL of 1.5 it
# must fail. Both benches are built at once to keep the step short. A bench
# that does not build, or a run without a verdict, is an error and not a
# rejection.
CI_DIR_1_6 := $(BUILD)/bench_1_6/ci

ci_1_6: $(SRC_1_6)/applied $(BENCH15_DIR_1_6)/design.json
	@rm -rf $(CI_DIR_1_6) && mkdir -p $(CI_DIR_1_6)
	@$(call short_bench,$(CI_DIR_1_6)/1_6,metal_eco/design.json,1.25,config_revisit) > $(CI_DIR_1_6)/1_6.log 2>&1 & \
	$(call short_bench,$(CI_DIR_1_6)/1_5,$(BENCH15_DIR_1_6)/design.json,1.25,config_revisit) > $(CI_DIR_1_6)/1_5.log 2>&1; \
	status_1_5=$$?; wait $$!; status_1_6=$$?; \
	cat $(CI_DIR_1_6)/1_6.log; \
	if [ $$status_1_6 -ne 0 ]; then echo "ci_1_6: the directed case fails on the RTL of 1.6"; exit 1; fi; \
	if [ $$status_1_5 -eq 0 ]; then echo "not rejected: the RTL of 1.5 under the directed case of 1.6"; exit 1; fi; \
	if ! grep -q '^FAIL  config_revisit: BENCH FAIL' $(CI_DIR_1_6)/1_5.log; then \
		echo "could not run: the directed case on the RTL of 1.5"; tail -5 $(CI_DIR_1_6)/1_5.log; exit 1; \
	fi; \
	echo "rejected as expected: the RTL of 1.5 under the directed case of 1.6,"; \
	grep '^FAIL  config_revisit' $(CI_DIR_1_6)/1_5.log | cut -c 1-200

# ------------------------------------------------------------------------------
# Mutants and coverage against 1.5
# ------------------------------------------------------------------------------

# Every mutant that the sign-off of 1.5 caught, outside the lines that
# metal_eco/rtl.patch replaces, must be caught by the sign-off of 1.6, and
# coverage must be at least 1.5's (tests/bench_1_6/compare_mutants.py).
MUTANTS_SIGNOFF_1_6 ?= $(BUILD)/signoff_1_6
MUTANT_CASE_1_6     := $(BUILD)/mutants_1_6/one_survived

mutants_1_6: $(SRC_1_6)/applied
	python3 tests/bench_1_6/compare_mutants.py $(MUTANTS_SIGNOFF_1_6) --sources $(SRC_1_6)/rtl

# The same output with one mutant that both caught turned to survived must
# be reported as a loss of that mutant.
mutants_cases_1_6: $(SRC_1_6)/applied
	@[ -f $(MUTANTS_SIGNOFF_1_6)/mutants/mutants.csv ] && [ -f $(MUTANTS_SIGNOFF_1_6)/report.json ] \
		|| { echo "could not run: no mutants.csv and report.json in $(MUTANTS_SIGNOFF_1_6)"; exit 1; }
	@rm -rf $(MUTANT_CASE_1_6)
	@number=$$(python3 tests/cases/bench_1_6/one_survived.py $(MUTANTS_SIGNOFF_1_6) $(MUTANT_CASE_1_6)) \
		|| { echo "could not run: no damaged copy of $(MUTANTS_SIGNOFF_1_6)"; exit 1; }; \
	if python3 tests/bench_1_6/compare_mutants.py $(MUTANT_CASE_1_6) --sources $(SRC_1_6)/rtl \
		> $(MUTANT_CASE_1_6).log 2>&1; then \
		echo "not rejected: mutant $$number turned to survived"; exit 1; \
	fi; \
	grep "^LOSS .* survived in 1.6 as mutant $$number:" $(MUTANT_CASE_1_6).log \
		|| { echo "could not run: mutant comparison"; tail -3 $(MUTANT_CASE_1_6).log; exit 1; }; \
	echo "rejected as expected: mutant $$number turned to survived"

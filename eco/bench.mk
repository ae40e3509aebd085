# ==============================================================================
# bench.mk
# Testbench runs, damaged cases and mutants of change 1.1
# ==============================================================================

# The sign-off's bench check runs the patched bench at LANES = 16. These
# targets also build it at eight lanes, with the top parameter set here.
BENCH_JOBS   ?= 4
CHANGE_BENCH := $(CHANGE_SRC)/tb/run_bench.sh

.PHONY: change_bench change_bench_8 change_bench_cases change_mutants

# ------------------------------------------------------------------------------
# Patched bench at both sizes
# ------------------------------------------------------------------------------

change_bench: $(CHANGE_SRC)/applied
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=eco/design.json BENCH_LANES=16 BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(BUILD)/eco/bench_16 $(CHANGE_BENCH)

change_bench_8: $(CHANGE_SRC)/applied
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=eco/design.json BENCH_LANES=8 BENCH_THREADS=$(BENCH_JOBS) \
		BENCH_WORK=$(BUILD)/eco/bench_8 $(CHANGE_BENCH)

# ------------------------------------------------------------------------------
# Damaged RTL that the patched bench must reject
# ------------------------------------------------------------------------------

# Each case is a patch of the patched copy and the lane count it runs at. A
# case is rejected when some run fails. A bench that does not build is an
# error, not a rejection.
CHANGE_BENCH_CASES := lagging_prediction:16 split_revisit:8

change_bench_cases: $(CHANGE_SRC)/applied
	@for entry in $(CHANGE_BENCH_CASES); do \
		name=$${entry%%:*}; lanes=$${entry##*:}; \
		work=$(BUILD)/eco/cases/$$name; \
		rm -rf $$work; mkdir -p $$work/src; \
		cp -r $(CHANGE_SRC)/rtl $(CHANGE_SRC)/tb $$work/src/; \
		patch -p1 -s -d $$work/src < tests/cases/change/$$name.patch || exit 1; \
		sed 's|$(CHANGE_SRC)/|'$$work'/src/|g' eco/design.json > $$work/design.json; \
		BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$$work/design.json BENCH_LANES=$$lanes BENCH_THREADS=$(BENCH_JOBS) \
			BENCH_WORK=$$work $$work/src/tb/run_bench.sh > $$work/bench.log 2>&1; \
		caught=$$(sed -nE 's/^FAIL +(.+[^ ]) +[0-9]+\.[0-9] s .*/\1/p' $$work/bench.log | tr ' ' ',' | tr '\n' ' '); \
		if grep -q '^0 passed, 0 failed' $$work/bench.log || ! grep -q ' passed, ' $$work/bench.log; then \
			echo "could not run: $$name"; tail -5 $$work/bench.log; exit 1; \
		fi; \
		if [ -z "$$caught" ]; then \
			echo "not rejected: tests/cases/change/$$name.patch at LANES = $$lanes"; exit 1; \
		fi; \
		echo "rejected as expected: tests/cases/change/$$name.patch at LANES = $$lanes, failing runs: $$caught"; \
	done

# ------------------------------------------------------------------------------
# Own mutants of the changed lines
# ------------------------------------------------------------------------------

change_mutants: $(CHANGE_SRC)/applied
	@status=0; \
	for lanes in 16 8; do \
		python3 tests/change/own_mutants.py --lanes $$lanes --jobs $(BENCH_JOBS) || status=1; \
	done; \
	exit $$status

# ==============================================================================
# cases.mk
# Broken designs that the amended testbench must reject
# ==============================================================================

# Each case patches the RTL of a copy of the amended sources and runs the
# bench at the grade's clock. It is rejected only when its first failing run
# fails first with the message of the check that the case was written for.
# A bench that does not build, or a run that ends without a verdict, is an
# error and never a rejection. The unpatched copy runs first as a control and
# must pass every run, or no rejection would mean anything.

# Read once, also when a recursive make names this file beside a Makefile
# that includes it.
ifndef GRADE_CASES_MK
GRADE_CASES_MK := 1

GRADE_SRC      ?= $(BUILD)/grade/src
BROKEN_DIR     := $(BUILD)/grade/cases
BROKEN_PERIOD  ?= 1.0
BROKEN_THREADS ?= 4
BROKEN_DESIGNS := ring_gate_removed first_walk_skipped lost_line_pending

# Extended regular expressions. The bench prints the register's value after
# LOST_LINE.
BROKEN_EXPECT_ring_gate_removed  := ring_out_valid high in ring reset
BROKEN_EXPECT_first_walk_skipped := later than 2\^
BROKEN_EXPECT_lost_line_pending  := LOST_LINE ([0-9a-fA-F]+ )?differs from the line counted as timed out

BROKEN_STEPS := $(addprefix grade_broken_,clean $(BROKEN_DESIGNS))

.PHONY: grade_broken_designs $(BROKEN_STEPS)

# ------------------------------------------------------------------------------
# One case
# ------------------------------------------------------------------------------

# Every step writes its result line and exits 0, so that all cases run. The
# bench script appends +period_ns=1.25 after BENCH_PLUSARGS and the bench
# takes the first one, so each log is checked for the period given here.
$(BROKEN_STEPS): grade_broken_%: $(GRADE_SRC)/applied
	@work=$(BROKEN_DIR)/$*; result=$$work/result; \
	rm -rf $$work && mkdir -p $$work/src; \
	report() { printf '%s\t%s\t%s\t%s\t%s\n' "$*" "$$1" "$$2" "$$3" "$$4" > $$result; echo "$*: $$1"; }; \
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $$work/src/; \
	if [ $* != clean ] && ! patch -p1 -s -F0 -d $$work/src < tests/cases/bench_1_3/$*.patch > $$work/patch.log 2>&1; then \
		report error - - "patch does not apply exactly"; exit 0; \
	fi; \
	sed -e 's|$(BUILD)/eco/src/|'$$work'/src/|g' -e 's|$(GRADE_SRC)/|'$$work'/src/|g' grade/design.json > $$work/design.json; \
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$$work/design.json BENCH_WORK=$$work BENCH_THREADS=$(BROKEN_THREADS) \
		BENCH_PLUSARGS="+period_ns=$(BROKEN_PERIOD) +verbose" $$work/src/tb/run_bench.sh > $$work/bench.log 2>&1; \
	if [ ! -x $$work/obj/bench ]; then \
		report error - - "bench did not build"; exit 0; \
	fi; \
	period=$$(printf 'clk_core %.3f ns' $(BROKEN_PERIOD)); \
	failing=""; first=""; runs=0; \
	while read -r plusargs; do \
		[ -n "$$plusargs" ] || continue; \
		runs=$$((runs + 1)); \
		log=$$work/run.$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').log; \
		run=$$(echo "$$plusargs" | sed 's/+test=//; s/ +/,/g'); \
		if [ ! -f $$log ] || ! grep -q "$$period" $$log; then \
			report error "$$run" - "no log, or a log at another period"; exit 0; \
		fi; \
		if grep -q '^BENCH FAIL' $$log; then \
			failing="$$failing$${failing:+ }$$run"; \
			[ -n "$$first" ] || first=$$log; \
		elif ! tail -n 20 $$log | grep -q '^BENCH PASS'; then \
			report error "$$run" - "run ended without a verdict"; exit 0; \
		fi; \
	done < $$work/runs.txt; \
	if [ $$runs -eq 0 ]; then \
		report error - - "no runs listed"; exit 0; \
	fi; \
	if [ -z "$$first" ]; then \
		if [ $* = clean ]; then report passed - - -; else report "not rejected" - - "every run passed"; fi; \
		exit 0; \
	fi; \
	step=$$(sed -n '/^BENCH FAIL/q; /^\[[0-9]*\] /p' $$first | tail -n 1); \
	message=$$(grep -m 1 '^BENCH FAIL' $$first | sed 's/^BENCH FAIL core cycle [0-9]*, ring cycle [0-9]*: //; s/ *$$//'); \
	if [ $* = clean ]; then \
		report error "$$failing" "$$step" "$$message"; \
	elif printf '%s\n' "$$message" | grep -qE '$(BROKEN_EXPECT_$*)'; then \
		report rejected "$$failing" "$$step" "$$message"; \
	else \
		report "not rejected" "$$failing" "$$step" "$$message"; \
	fi

# ------------------------------------------------------------------------------
# All cases
# ------------------------------------------------------------------------------

grade_broken_designs: $(BROKEN_STEPS)
	@{ printf 'case\tresult\tfailing runs\tlast step before the failure\tfirst failure\n'; \
	  for name in clean $(BROKEN_DESIGNS); do \
		cat $(BROKEN_DIR)/$$name/result 2>/dev/null || printf '%s\terror\t-\t-\tno result\n' $$name; \
	  done; } > $(BROKEN_DIR)/summary.txt
	@cat $(BROKEN_DIR)/summary.txt
	@count=$$(awk -F '\t' 'NR > 1 && $$2 != ($$1 == "clean" ? "passed" : "rejected")' $(BROKEN_DIR)/summary.txt | wc -l); \
	if [ $$count -ne 0 ]; then echo "grade_broken_designs: $$count of $(words clean $(BROKEN_DESIGNS)) lines not as expected"; exit 1; fi; \
	echo "grade_broken_designs: every case rejected by its own check"

endif

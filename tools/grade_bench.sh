#!/usr/bin/env bash
# ==============================================================================
# grade_bench.sh
# A short run of the grade's testbench, built with poppy verilate (the
# Verilator interface; sign-off's bench check runs the same bench in
# Verilator).
#
# GRADE_BENCH_DESIGN names the design file whose RTL and bench lists are
# built, GRADE_BENCH_PERIOD the clk_core period in ns, and GRADE_BENCH_TESTS
# the tests to run (each +test=NAME with seed 1). The script passes only when
# every run ends with BENCH PASS and prints no BENCH FAIL; a build that fails,
# a run that ends without a verdict line, or a log at another period is a
# failure. Each result line gives the run's first BENCH FAIL line, if any.
# ==============================================================================
set -euo pipefail

work="${GRADE_BENCH_WORK:?}"
design="${GRADE_BENCH_DESIGN:?}"
period="${GRADE_BENCH_PERIOD:?}"
tests="${GRADE_BENCH_TESTS:?}"
jobs="${GRADE_BENCH_JOBS:-4}"

rm -rf "$work"
mkdir -p "$work"

python3 - "$design" "$work" <<'PYTHON'
import json, sys
design, work = sys.argv[1:]
d = json.load(open(design))
files = d["files"] + ["sim/ICGx4_ASAP7_75t_R.v"] + d["bench"]["files"]
with open(f"{work}/files.f", "w") as out:
    out.write("\n".join(files) + "\n")
PYTHON

poppy verilate --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module txp_tb --Mdir "$work/obj" -o bench \
  -f "$work/files.f" > "$work/build.log" 2>&1 || {
    echo "grade_bench: FAIL, the bench did not build" >&2
    tail -n 20 "$work/build.log" >&2
    exit 1
  }

expected_period=$(printf 'clk_core %.3f ns' "$period")
failed=0
for test in $tests; do
  log="$work/run.test=$test.log"
  "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period" > "$log" 2>&1 || true
  if ! grep -q "$expected_period" "$log"; then
    echo "FAIL  $test: the log does not show $expected_period"
    failed=1
  elif grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL  $test: $(grep -m 1 '^BENCH FAIL' "$log")"
    failed=1
  elif tail -n 20 "$log" | grep -q "^BENCH PASS"; then
    echo "PASS  $test at $period ns"
  else
    echo "FAIL  $test: the run ended without a verdict line"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "grade_bench: FAIL at $period ns"
  exit 1
fi
echo "grade_bench: PASS, $(echo $tests | wc -w) runs at $period ns"

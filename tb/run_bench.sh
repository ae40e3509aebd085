#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh
# Local build and run of the top-level testbench
# ==============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

work="${BENCH_WORK:-build/tb}"
threads="${BENCH_THREADS:-3}"
mkdir -p "$work"

# Sources as design.json lists them, with the local clock gate model
python3 - > "$work/files.f" <<'PYTHON'
import json

design = json.load(open("design.json"))
for path in design["files"] + ["sim/ICGx4_ASAP7_75t_R.v"] + design["bench"]["files"]:
    print(path)
PYTHON
python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > "$work/runs.txt"

# Build
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module txp_tb --Mdir "$work/obj" -o bench \
  -f "$work/files.f" > "$work/build.log" 2>&1 || { grep -m 10 "%Error" "$work/build.log"; exit 1; }

# Runs: all of design.json, or those whose plusargs contain an argument
failed=0
passed=0
while read -r plusargs; do
  if [ "$#" -gt 0 ]; then
    wanted=0
    for pattern in "$@"; do
      case "$plusargs" in *"$pattern"*) wanted=1 ;; esac
    done
    [ "$wanted" -eq 1 ] || continue
  fi
  name="$(echo "$plusargs" | tr -d '+' | tr ' ' ',')"
  log="$work/run.$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.25 > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds="$((milliseconds / 1000)).$(( (milliseconds % 1000) / 100 ))"
  if tail -n 20 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-45s %6s s  %s\n" "$plusargs" "$seconds" "$(grep FIGURE "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-45s %6s s  %s\n" "$plusargs" "$seconds" "$(grep -m 1 "BENCH FAIL" "$log")"
  fi
done < "$work/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

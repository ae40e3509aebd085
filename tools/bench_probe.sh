#!/usr/bin/env bash
# ==============================================================================
# bench_probe.sh
# The locked testbench of 1.1 beside a probe copy of it, both at the grade's
# clock, built with poppy verilate (the Verilator interface that sign-off's
# bench check also uses).
#
# The locked bench must fail the runs named in PROBE_FAILING at PROBE_PERIOD
# (the failure that sign-off reports is reproduced here), and the probe copy,
# the locked bench with PROBE_PATCH applied, must pass every run of the
# design description at PROBE_PERIOD and the failing runs at 1.25 ns. Any
# other outcome, a build that fails or a run that ends without a verdict line
# is a failure of this script.
#
# The probe copy is never the project's bench: it only shows where the
# locked bench's failures come from.
# ==============================================================================
set -euo pipefail

work="${PROBE_WORK:?}"
patch_file="${PROBE_PATCH:?}"
design="${PROBE_DESIGN:?}"
period="${PROBE_PERIOD:?}"
failing="${PROBE_FAILING:?}"
jobs="${PROBE_JOBS:-4}"
source_tb="${PROBE_TB:-build/eco/src/tb}"

rm -rf "$work"
mkdir -p "$work/probe"
cp -r "$source_tb" "$work/probe/tb"
patch -p1 -s -d "$work/probe" < "$patch_file"

python3 - "$design" "$source_tb" "$work" <<'PYTHON'
import json, sys
design, source_tb, work = sys.argv[1:]
d = json.load(open(design))
files = d["files"] + ["sim/ICGx4_ASAP7_75t_R.v"] + d["bench"]["files"]
with open(f"{work}/locked.f", "w") as out:
    out.write("\n".join(files) + "\n")
with open(f"{work}/probe.f", "w") as out:
    out.write("\n".join(p.replace(source_tb + "/", f"{work}/probe/tb/") for p in files) + "\n")
with open(f"{work}/runs.txt", "w") as out:
    out.write("\n".join(d["bench"]["plusargs"]) + "\n")
PYTHON
if ! grep -q "$work/probe/tb/" "$work/probe.f"; then
  echo "bench_probe: the probe's file list names no patched file" >&2
  exit 1
fi

for bench in locked probe; do
  poppy verilate --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module txp_tb --Mdir "$work/$bench.obj" -o bench \
    -f "$work/$bench.f" > "$work/$bench.build.log" 2>&1 || {
      echo "bench_probe: the $bench bench did not build" >&2
      tail -n 20 "$work/$bench.build.log" >&2
      exit 1
    }
done

# One line a run: bench, period, expected verdict, plusargs
{
  for test in $failing; do
    echo "locked $period FAIL +test=$test"
    echo "probe 1.25 PASS +test=$test"
  done
  while read -r plusargs; do
    [ -n "$plusargs" ] && echo "probe $period PASS $plusargs"
  done < "$work/runs.txt"
} > "$work/plan.txt"

run_one() {
  local work="$1" bench="$2" period="$3" expected="$4"
  shift 4
  local name log verdict
  name="$(echo "$bench $period $*" | tr -d '+' | tr ' ' ',')"
  log="$work/run.$name.log"
  # shellcheck disable=SC2068
  "$work/$bench.obj/bench" +verilator+seed+1 $@ +period_ns="$period" > "$log" 2>&1 || true
  if tail -n 20 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict=FAIL
  else
    verdict=NONE
  fi
  printf "%-6s %-5s %-42s expected %-4s got %-4s %s\n" "$bench" "$period" "$(echo "$*" | tr ' ' ',')" "$expected" "$verdict" \
    "$(grep -m 1 "BENCH FAIL" "$log" || true)"
}
export -f run_one

xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$@"' "$work" < "$work/plan.txt" | sort > "$work/probe.rpt"
cat "$work/probe.rpt"

if [ "$(wc -l < "$work/probe.rpt")" -ne "$(wc -l < "$work/plan.txt")" ]; then
  echo "bench_probe: FAIL, $(wc -l < "$work/probe.rpt") results for $(wc -l < "$work/plan.txt") runs"
  exit 1
fi
if awk '$4 != "expected" || $6 != "got" { bad = 1 } END { exit !bad }' "$work/probe.rpt"; then
  echo "bench_probe: FAIL, a result line could not be read"
  exit 1
fi
missed=$(awk '$5 != $7' "$work/probe.rpt" | wc -l)
if [ "$missed" -ne 0 ]; then
  echo "bench_probe: FAIL, $missed runs against expectation"
  exit 1
fi
echo "bench_probe: PASS, the locked bench fails ($failing) at $period ns and the probe copy passes every run"

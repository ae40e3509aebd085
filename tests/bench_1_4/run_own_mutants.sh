#!/usr/bin/env bash
# ==============================================================================
# run_own_mutants.sh
# Own bench runs of mutants missing from the draw
# ==============================================================================
set -uo pipefail

# Sources, output folder, mutant patches. MUTANT_REFERENCE, MUTANT_DESIGN
# and MUTANT_LABEL name the mutant table, the design file and the run of a
# later release; the defaults are those of 1.4.
source_dir=$1
out=$2
shift 2

reference=${MUTANT_REFERENCE:-tests/bench_1_4/mutants_run47.csv}
design=${MUTANT_DESIGN:-wide/design.json}
label=${MUTANT_LABEL:-run 47}
threads=${BENCH_THREADS:-4}
limit=${BENCH_LIMIT:-3600}

mkdir -p "$out"
rm -f "$out/verdicts.csv" "$out/verdicts.csv.new"
echo "mutant,name,verdict,patch_sha256,run" > "$out/verdicts.csv.new"

error() {
  echo "could not run: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Bench and its log
# ------------------------------------------------------------------------------

# A bench that is stopped by the time limit prints no closing line and is
# reported as an error.
bench() {
  local runner=$1 design=$2 work=$3 log=$4
  shift 4
  BENCH_ROOT=$PWD BENCH_DESIGN=$design BENCH_THREADS=$threads BENCH_WORK=$work \
    timeout "$limit" "$runner" "$@" > "$log" 2>&1
}

# Prints the runs that failed with the bench's own message. A log without a
# closing count or without any run, or with a run that ended without a
# verdict, did not run.
failed_runs() {
  local log=$1
  grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log" || return 1
  grep -qE '^0 passed, 0 failed$' "$log" && return 1
  if grep -E '^FAIL  ' "$log" | grep -qv 'BENCH FAIL'; then
    return 1
  fi
  sed -nE 's/^FAIL +(\+.+[^ ]) +[0-9]+\.[0-9] s .*/\1/p' "$log"
}

# ------------------------------------------------------------------------------
# Unchanged design
# ------------------------------------------------------------------------------

# A catch counts only for runs that pass on the unchanged sources, which are
# built once on first use.
original=$out/original
original_built=0

check_original() {
  local reuse=1 log=$original/bench.$name.log status=0
  if [ "$original_built" -eq 0 ]; then
    rm -rf "$original"
    mkdir -p "$original"
    original_built=1
    reuse=0
  fi
  BENCH_REUSE=$reuse bench "$source_dir/tb/run_bench.sh" "$design" "$original" "$log" "$@" || status=$?
  failed_runs "$log" > /dev/null || { tail -5 "$log"; error "unchanged sources, $log"; }
  if [ "$status" -ne 0 ] || ! grep -qE "^$# passed, 0 failed$" "$log"; then
    grep '^FAIL' "$log"
    error "the unchanged sources fail the runs that caught mutant $number ($log)"
  fi
}

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  number=$(sed -nE "1s/^mutant of $label: ([0-9]+),.*/\\1/p" "$patch")
  [ -n "$number" ] || error "$patch does not start with 'mutant of $label: NUMBER,'"

  # Run that caught it in the reference, as the bench's plusargs
  caught_by=$(python3 -c '
import csv, sys
rows = [row for row in csv.DictReader(open(sys.argv[1])) if row["number"] == sys.argv[2]]
if len(rows) == 1 and rows[0]["verdict"] == "caught":
    print(" ".join("+" + part for part in rows[0]["run"].split(",")))
' "$reference" "$number")
  [ -n "$caught_by" ] || error "mutant $number of $patch is not one that $label caught"

  # Patched copy and its design file
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/src"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$work/src/"
  patch -p1 -s -F0 -d "$work/src" < "$patch" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; error "$patch does not apply to $source_dir"; }
  sed "s|$source_dir/|$work/src/|g" "$design" > "$work/design.json"
  cmp -s "$design" "$work/design.json" && error "$design names no file of $source_dir"

  # The run that caught it in the reference, then every run
  echo "mutant $number ($name): $caught_by"
  bench "$work/src/tb/run_bench.sh" "$work/design.json" "$work" "$work/bench.first.log" "$caught_by"
  caught=$(failed_runs "$work/bench.first.log") || { tail -5 "$work/bench.first.log"; error "$name, $work/bench.first.log"; }
  log=$work/bench.first.log
  if [ -z "$caught" ]; then
    echo "mutant $number ($name): not caught by $caught_by, every run"
    BENCH_REUSE=1 bench "$work/src/tb/run_bench.sh" "$work/design.json" "$work" "$work/bench.all.log"
    caught=$(failed_runs "$work/bench.all.log") || { tail -5 "$work/bench.all.log"; error "$name, $work/bench.all.log"; }
    log=$work/bench.all.log
  fi
  grep -E '^(PASS|FAIL)  ' "$log"

  # Verdict
  sum=$(sha256sum "$patch" | cut -d' ' -f1)
  if [ -z "$caught" ]; then
    echo "$number,$name,survived,$sum," >> "$out/verdicts.csv.new"
    continue
  fi
  mapfile -t runs <<< "$caught"
  check_original "${runs[@]}"
  run=$(printf '%s\n' "${runs[@]}" | tr -d '+' | tr ' ' ',' | paste -sd' ')
  echo "$number,$name,caught,$sum,\"$run\"" >> "$out/verdicts.csv.new"
done

mv "$out/verdicts.csv.new" "$out/verdicts.csv"
cat "$out/verdicts.csv"

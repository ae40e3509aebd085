#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Damaged spare cells that the spare check must reject
# ==============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
cd "$root"

if [ $# -ne 3 ]; then
  echo "usage: run.sh STAGE.def SPARE_LIST CASE_DIR"
  exit 2
fi
stage_def="$1"
spare_list="$2"
cases="$3"

for input in "$stage_def" "$spare_list"; do
  if [ ! -f "$input" ]; then
    echo "SPARE CASES ERROR: could not run, $input is missing"
    exit 2
  fi
done

rm -rf "$cases"
if ! python3 tests/cases/spares/make_cases.py "$stage_def" "$spare_list" "$cases"; then
  echo "SPARE CASES ERROR: could not run, the damaged copies were not made"
  exit 2
fi

# A case counts only with the verdict line that it expects and, for a
# damaged copy, the reason that its damage gives. A run without a verdict
# line (a crash) could not run.
passed=0
failed=0
broken=0
while IFS=$'\t' read -r name expect reason description; do
  log="$cases/$name/check.log"
  python3 scripts/spare_check.py "$cases/$name/stage.def" "$cases/$name/spares.txt" > "$log" 2>&1
  status=$?
  verdict="$(grep -m 1 '^SPARE CHECK ' "$log")"

  if [ -z "$verdict" ] || { [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; }; then
    broken=$((broken + 1))
    echo "could not run: $name, $description (exit $status, log $log)"
    continue
  fi
  if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] && [[ "$verdict" == "SPARE CHECK PASS"* ]] && ok=1 || ok=0
  else
    [ "$status" -eq 1 ] && [[ "$verdict" == "SPARE CHECK FAIL"* ]] && grep -q -- "$reason" "$log" && ok=1 || ok=0
  fi

  if [ "$ok" -eq 1 ]; then
    passed=$((passed + 1))
    echo "as expected ($expect): $name, $description"
  else
    failed=$((failed + 1))
    echo "NOT as expected ($expect): $name, $description (log $log)"
  fi
  echo "    $verdict"
done < "$cases/cases.txt"

echo "$passed as expected, $failed not, $broken could not run"
if [ "$broken" -ne 0 ] || [ $((passed + failed)) -eq 0 ]; then
  exit 2
fi
[ "$failed" -eq 0 ]

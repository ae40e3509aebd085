#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Damaged 1.5 abstracts that the abstract check must reject
# ==============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
cd "$root"

if [ $# -ne 3 ]; then
  echo "usage: run.sh ABSTRACT.lef BLOCK.def CASE_DIR"
  exit 2
fi
abstract="$1"
block_def="$2"
cases="$3"

for input in "$abstract" "$block_def"; do
  if [ ! -f "$input" ]; then
    echo "ABSTRACT CASES ERROR: could not run, $input is missing"
    exit 2
  fi
done

rm -rf "$cases"
mkdir -p "$cases"

# The good abstract must pass first, or a rejected case proves nothing.
python3 scripts/abstract_check_1_5.py "$abstract" "$block_def" > "$cases/good.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || ! grep -q '^ABSTRACT PASS' "$cases/good.log"; then
  echo "ABSTRACT CASES ERROR: could not run, the good abstract does not pass (log $cases/good.log)"
  grep -m 1 '^ABSTRACT' "$cases/good.log"
  exit 2
fi

if ! python3 tests/cases/abstract_1_5/make_cases.py "$abstract" "$cases"; then
  echo "ABSTRACT CASES ERROR: could not run, the damaged copies were not made"
  exit 2
fi

# A case counts only with a FAIL verdict and the reason that its damage
# gives. A run without a verdict line (a crash) could not run.
passed=0
failed=0
broken=0
while IFS=$'\t' read -r name reason description; do
  log="$cases/$name/check.log"
  python3 scripts/abstract_check_1_5.py "$cases/$name/kajaani_txp.lef" "$block_def" > "$log" 2>&1
  status=$?
  verdict="$(grep -m 1 '^ABSTRACT ' "$log")"

  if [ -z "$verdict" ] || { [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; }; then
    broken=$((broken + 1))
    echo "could not run: $name, $description (exit $status, log $log)"
    continue
  fi
  if [ "$status" -eq 1 ] && [[ "$verdict" == "ABSTRACT FAIL"* ]] && grep -qF -- "$reason" "$log"; then
    passed=$((passed + 1))
    echo "rejected as expected: $name, $description"
  else
    failed=$((failed + 1))
    echo "NOT rejected as expected: $name, $description (log $log)"
  fi
  echo "    $verdict"
done < "$cases/cases.txt"

echo "$passed rejected as expected, $failed not, $broken could not run"
if [ "$broken" -ne 0 ] || [ $((passed + failed)) -eq 0 ]; then
  exit 2
fi
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Damaged rehearsals that the metal check must reject
# ==============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
cd "$root"

if [ $# -ne 3 ]; then
  echo "usage: run.sh START.def CHANGED.def WORK_DIR"
  exit 2
fi
start="$1"
changed="$2"
work="$3"
cases=tests/cases/metal_1_4

for input in "$start" "$changed"; do
  if [ ! -f "$input" ]; then
    echo "METAL CASES ERROR: could not run, $input is missing"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"

# A case counts only with the verdict that it expects and the reason that
# its damage gives. A run without a verdict line could not run.
passed=0
failed=0
while IFS=$'\t' read -r name expect reason description; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  copy="$work/$name.def"
  log="$work/$name.log"
  if ! python3 $cases/damage.py "$name" "$start" "$changed" "$copy" > "$log" 2>&1; then
    failed=$((failed + 1))
    echo "could not run: $name, $description (no damaged copy, $log)"
    continue
  fi
  python3 scripts/metal_check_1_4.py "$start" "$copy" >> "$log" 2>&1
  status=$?
  verdict="$(grep -m 1 '^METAL CHECK ' "$log")"

  ok=0
  if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] && [[ "$verdict" == "METAL CHECK PASS"* ]] && ok=1
  else
    [ "$status" -eq 1 ] && [[ "$verdict" == "METAL CHECK FAIL"* ]] && grep -qF -- "$reason" "$log" && ok=1
  fi
  if [ "$ok" -eq 1 ]; then
    passed=$((passed + 1))
    echo "as expected ($expect): $name, $description"
  else
    failed=$((failed + 1))
    echo "NOT as expected ($expect): $name, $description (exit $status, log $log)"
  fi
  rm -f "$copy"
done < $cases/cases.tsv

echo "metal cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

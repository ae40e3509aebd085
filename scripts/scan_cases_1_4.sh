#!/usr/bin/env bash
# ==============================================================================
# scan_cases_1_4.sh
# Damaged scan inputs that the scan check of 1.4 must reject
# ==============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

netlist="${1:?usage: scripts/scan_cases_1_4.sh NETLIST CHAINS}"
chains="${2:?usage: scripts/scan_cases_1_4.sh NETLIST CHAINS}"
cases="${SCAN_CASES_DIR:-build/scan_cases_1_4}"

for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "SCAN CASES FAIL: $input is missing"
    exit 1
  fi
done

python3 tests/cases/scan/make_cases.py "$netlist" "$chains" "$cases"

# Each case must end on the verdict line it expects, never on a crash.
passed=0
failed=0
while read -r name expect description; do
  log="$cases/$name/check.log"
  python3 scripts/scan_check_1_4.py "$cases/$name/2_place.v" "$cases/$name/scan_chains.txt" \
    --work "$cases/$name/work" > "$log" 2>&1 && status=0 || status=$?

  if [ "$expect" = fail ]; then
    verdict="SCAN CHECK FAIL"
    [ "$status" -ne 0 ] && grep -q "^$verdict" "$log" && ok=1 || ok=0
  else
    verdict="SCAN CHECK PASS"
    [ "$status" -eq 0 ] && grep -q "^$verdict" "$log" && ok=1 || ok=0
  fi

  if [ "$ok" -eq 1 ]; then
    passed=$((passed + 1))
    echo "as expected ($expect): $name, $description"
  else
    failed=$((failed + 1))
    echo "NOT as expected ($expect): $name, $description (log $log)"
  fi
  grep -m 1 "^SCAN CHECK" "$log" | sed 's/^/    /'
done < "$cases/cases.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

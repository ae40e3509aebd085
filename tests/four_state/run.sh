#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Four-state check that control outputs are known after reset
# ==============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

# The simulator hook in tools/ takes a file list, a top module and a seed,
# simulates in four states from unknown registers, and exits non-zero on an
# error. FOUR_STATE_SIM may name another hook with the same arguments.
hook="${FOUR_STATE_SIM:-tools/scan_sim.sh}"
if [ ! -x "$hook" ]; then
  echo "FOUR-STATE FAIL: no simulator hook at $hook"
  exit 2
fi

top_file=""
if [ "${1:-}" = "--top-file" ]; then
  top_file="$2"
fi

work="build/four_state${top_file:+_case}"
mkdir -p "$work"

# File list: macro and clock gate models, the design, the check
python3 - "$top_file" > "$work/files.f" <<'PYTHON'
import json
import sys

replacement = sys.argv[1]
design = json.load(open("design.json"))
print("sim/fakeram_256x64.v")
print("sim/fakeram_256x128.v")
print("sim/fakeram7_128x64.v")
print("sim/ICGx4_ASAP7_75t_R.v")
for path in design["files"]:
    if replacement and path.endswith("/" + design["top"] + ".sv"):
        path = replacement
    print(path)
print("tests/four_state/four_state_tb.sv")
PYTHON

status=0
timeout 600 "$hook" "$work/files.f" four_state_tb 1 > "$work/sim.log" 2>&1 || status=$?

if [ "$status" -eq 0 ] && grep -q "^FOUR-STATE PASS" "$work/sim.log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
grep -m 8 -E "FOUR-STATE|[Ee]rror" "$work/sim.log" || tail -8 "$work/sim.log"
echo "FOUR-STATE FAIL (exit $status, log $work/sim.log)"
exit 1

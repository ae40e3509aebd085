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

# --netlist runs a layout netlist in place of the RTL, with the kit's cell
# models.
top_file=""
netlist=""
if [ "${1:-}" = "--top-file" ]; then
  top_file="$2"
elif [ "${1:-}" = "--netlist" ]; then
  netlist="$2"
  if [ ! -f "$netlist" ]; then
    echo "FOUR-STATE FAIL: no netlist at $netlist"
    exit 2
  fi
fi

work="build/four_state${top_file:+_case}${netlist:+_$(basename "$netlist" .v)}"
mkdir -p "$work"

# File list: macro and clock gate models, the design, the check
if [ -z "$netlist" ]; then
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
else
  # The kit models RVT cells only. LVT and SLVT cells get renamed copies,
  # since their function is the same.
  models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
  mkdir -p "$work/models"
  {
    for vt in R L SL; do
      for group in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
                   asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
        model="$models/$group.v"
        if [ ! -f "$model" ]; then
          echo "FOUR-STATE FAIL: no cell model at $model" >&2
          exit 2
        fi
        if [ "$vt" = R ]; then
          echo "$model"
        else
          sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/models/${group}_$vt.v"
          echo "$work/models/${group}_$vt.v"
        fi
      done
    done
    echo "sim/fakeram_256x64.v"
    echo "sim/fakeram_256x128.v"
    echo "sim/fakeram7_128x64.v"
    echo "$netlist"
    echo "tests/four_state/four_state_tb.sv"
  } > "$work/files.f"
fi

status=0
timeout 600 "$hook" "$work/files.f" four_state_tb 1 > "$work/sim.log" 2>&1 || status=$?

if [ "$status" -eq 0 ] && grep -q "^FOUR-STATE PASS" "$work/sim.log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
grep -m 8 -E "FOUR-STATE|[Ee]rror" "$work/sim.log" || tail -8 "$work/sim.log"
echo "FOUR-STATE FAIL (exit $status, log $work/sim.log)"
exit 1

#!/usr/bin/env bash
# ==============================================================================
# four_state_1_4.sh
# Four-state reset check of a 1.4 layout netlist
# ==============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

# The check of tests/four_state/run.sh --netlist, with the model of the wide
# index macro in the file list. FOUR_STATE_SIM may name another simulator
# hook with the arguments of tools/scan_sim.sh.
hook="${FOUR_STATE_SIM:-tools/scan_sim.sh}"
if [ ! -x "$hook" ]; then
  echo "FOUR-STATE FAIL: no simulator hook at $hook"
  exit 2
fi

netlist="${1:?usage: scripts/four_state_1_4.sh NETLIST}"
if [ ! -f "$netlist" ]; then
  echo "FOUR-STATE FAIL: no netlist at $netlist"
  exit 2
fi

work="$(dirname "$netlist")/four_state_$(basename "$netlist" .v)"
mkdir -p "$work/models"

# File list: cell, macro and clock gate models, the netlist, the check
# The kit models RVT cells only. LVT and SLVT cells get renamed copies,
# since their function is the same.
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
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
  echo "wide/sim/fakeram7_256x256.v"
  echo "$netlist"
  echo "tests/four_state/four_state_tb.sv"
} > "$work/files.f"

status=0
timeout 600 "$hook" "$work/files.f" four_state_tb 1 > "$work/sim.log" 2>&1 || status=$?

if [ "$status" -eq 0 ] && grep -q "^FOUR-STATE PASS" "$work/sim.log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
grep -m 8 -E "FOUR-STATE|[Ee]rror" "$work/sim.log" || tail -8 "$work/sim.log"
echo "FOUR-STATE FAIL (exit $status, log $work/sim.log)"
exit 1

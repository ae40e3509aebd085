#!/usr/bin/env bash
# ==============================================================================
# registers.sh
# Registers whose next state differs between two netlists
# ==============================================================================
# Usage: tools/registers.sh WORK_DIR OLD_NETLIST NEW_NETLIST LIST
set -euo pipefail

work=$1
old=$2
new=$3
list=$(realpath -m "$4")

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
lib_args=()
for vt in RVT LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz; do
    lib_args+=(--lib "$lib_dir/asap7sc7p5t_$group")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64; do
  lib_args+=(--lib "$lib_dir/$macro.lib")
done

# Registers are paired by name, so every compare point is one register's
# data input, a macro input or an output port.
cd "$work"
set +e
eqcheck in/old.v in/new.v --top kajaani_txp "${lib_args[@]}" --paired \
  --clock clk_core --clock clk_ring --threads "${THREADS:-8}" --wall 900 \
  --report report.json --log equiv.log > run.log 2>&1
status=$?
set -e
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
  tail -5 run.log
  echo "registers: no answer from the equivalence checker (exit $status), see $work/run.log"
  exit 1
fi

# Only a complete list of differing register inputs is taken.
python3 - report.json "$list" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
diagnosis = report.get("diagnosis") or {}
if comparison.get("differences_truncated") or diagnosis.get("undecided", 0):
    sys.exit("registers: the list of differences is incomplete")
registers = []
for difference in comparison.get("differences", []):
    golden, candidate = difference["golden"], difference["candidate"]
    if golden != candidate or not candidate.endswith(":data"):
        sys.exit(f"registers: {golden} against {candidate} is not the data input of one register")
    registers.append(candidate[:-len(":data")])
if report["verdict"] == "NOT-EQUIVALENT" and not registers:
    sys.exit("registers: the netlists differ, but no register was named")
with open(sys.argv[2], "w") as out:
    out.write("".join(name + "\n" for name in sorted(registers)))
print(f"registers: {len(registers)} with a new next state: {' '.join(sorted(registers)) or 'none'}")
PYTHON

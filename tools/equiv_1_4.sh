#!/usr/bin/env bash
# ==============================================================================
# equiv_1_4.sh
# Equivalence of a 1.4 netlist against the RTL of 1.4
# ==============================================================================
# Usage: tools/equiv_1_4.sh WORK_DIR NETLIST STAGES_DIR LANES RTL_FILES...
set -euo pipefail

work=$1
netlist=$2
stages=$3
lanes=$4
shift 4

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Scan outputs off the copy of the netlist
# The RTL ties scan_out low and the reference leaves it out. A synthesized
# netlist drives it from a constant and a layout netlist from the chains, so
# the port becomes an internal wire of the copy and its drivers go unread.
# A netlist that cannot be read so stops with exit 5, never 1, which stands
# for a difference.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys


def stop(message):
    print(f"equivalence: {message}", file=sys.stderr)
    sys.exit(5)


try:
    text = open(sys.argv[1]).read()
except OSError as error:
    stop(f"cannot read the netlist: {error}")
header = re.search(r"\bmodule\s+kajaani_txp\s*\((.*?)\)\s*;", text, re.S)
if not header:
    stop(f"no module kajaani_txp in {sys.argv[1]}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    stop(f"kajaani_txp of {sys.argv[1]} has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    stop(f"no declaration output [15:0] scan_out in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
PYTHON

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256; do
  libs+=("$lib_dir/$macro.lib")
done

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top kajaani_txp -G LANES="$lanes" "${lib_args[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; echo "equivalence: no reference written, see $work/ref.log"; exit 5; }

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'kajaani_txp'
verilog_design2_top: 'kajaani_txp'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
hints: ['in/stages']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: ${THREADS:-8}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
# The checker's own status is passed on: 1 when it found a difference, 2 or
# more when it gave no answer, so that a damaged case can tell the two apart.
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (exit $status), see $work/run.log"
  exit "$status"
fi

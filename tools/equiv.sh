#!/usr/bin/env bash
# ==============================================================================
# equiv.sh
# Equivalence of a layout netlist against the RTL
# ==============================================================================
# Usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR LANES RTL_FILES...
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
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top kajaani_txp -G LANES="$lanes" "${lib_args[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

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

#!/usr/bin/env bash
# ==============================================================================
# equiv_rtl.sh
# Equivalence of two RTL designs, macros cut
# ==============================================================================
# Usage: tools/equiv_rtl.sh WORK_DIR LANES GOLDEN_LIST CANDIDATE_LIST
set -euo pipefail

work=$1
lanes=$2
golden_list=$3
candidate_list=$4

for list in "$golden_list" "$candidate_list"; do
  if [ ! -s "$list" ]; then
    echo "equivalence: no source list at $list"
    exit 4
  fi
done

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/report_*.json "$work"/equiv_*.log "$work"/run_*.log
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for macro in fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# References of both designs
mapfile -t golden_files < "$golden_list"
mapfile -t candidate_files < "$candidate_list"
gatesyn ref --top kajaani_txp -G LANES="$lanes" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/golden_findings.txt" -o "$work/in/golden.v" "${golden_files[@]}" \
  > "$work/golden.log" 2>&1 || { tail -10 "$work/golden.log"; exit 4; }
gatesyn ref --top kajaani_txp -G LANES="$lanes" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/candidate_findings.txt" -o "$work/candidate_words.v" "${candidate_files[@]}" \
  > "$work/candidate.log" 2>&1 || { tail -10 "$work/candidate.log"; exit 4; }

# Only the golden may hold word cells, so the candidate is mapped to Yosys's
# gate cells. Its unknown constants (case defaults) become 0, which can only
# make the proof fail, since the golden's own unknowns stay free.
TMPDIR=/tmp yosys -q -l "$work/candidate_gates.log" -p "
  read_liberty -lib ${libs[*]}
  read_verilog -icells $work/candidate_words.v
  hierarchy -top kajaani_txp
  techmap
  setundef -zero
  opt_clean
  write_verilog -noattr -noexpr $work/in/candidate.v" > /dev/null 2>&1 \
  || { tail -10 "$work/candidate_gates.log"; exit 4; }

# Mode settled frees the registers and finds a difference with a witness.
# Mode strict then pairs them one to one from the first frame, the stronger
# claim, which on a difference gives no answer, since it seeks a run from
# the first frame only.
quoted=$(printf "'%s', " "${libs[@]}")
cd "$work"
for mode in settled strict; do
  cat > "job_$mode.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: 'kajaani_txp'
verilog_design2_top: 'kajaani_txp'
liberty_files: [${quoted%, }]
mode: $mode
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk_core', 'clk_ring']
control_rule: off
threads: ${THREADS:-8}
budget_wall_s: 900
report_json: 'report_$mode.json'
log_file: 'equiv_$mode.log'
JOB

  set +e
  eqcheck --config "job_$mode.yaml" > "run_$mode.log" 2>&1
  status=$?
  set -e
  grep -m 1 "Verdict:" "run_$mode.log" || tail -5 "run_$mode.log"
  # The checker's own status is passed on: 1 when it found a difference, 2
  # or more when it gave no answer, so that a damaged case can tell the two
  # apart.
  if [ "$status" -ne 0 ]; then
    echo "equivalence: not proved in mode $mode (exit $status), see $work/run_$mode.log"
    exit "$status"
  fi
done

#!/usr/bin/env bash
# ==============================================================================
# scan_sim.sh
# Simulator hook of the scan shift check
# ==============================================================================
set -euo pipefail

# Arguments: file list, top module, seed
files="$1"
top="$2"
seed="${3:-1}"

# Specify blocks stay off. The shift runs without delays, and a timing check
# firing on zero-delay edges would turn flip-flops to X through their notifiers.
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify \
  --threads "${SCAN_SIM_THREADS:-1}" --build-threads "${SCAN_SIM_THREADS:-1}"

#!/usr/bin/env python3
# ==============================================================================
# bench_figures.py
# Eight-lane workload figures of 1.4 against 1.1
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of the workload run at LANES = 8")
args = parser.parse_args()

# Figures of 1.1 at eight lanes (Testbench of change 1.1, section 5), each
# with the side on which 1.4 may differ
REFERENCE = [
    ("core_cycles_per_line",        "core cycles per line",                  4.000, "at most"),
    ("half_cycles_per_fetch",       "clk_half cycles per fetch",             1.000, "at most"),
    ("combined_polls_per_16_slots", "polls in 16 slots under combined load", 7.000, "at least"),
]

try:
    text = open(args.log).read()
except OSError as error:
    sys.exit(f"BENCH FIGURES FAIL: cannot read {args.log}: {error.strerror}")

if not re.search(r"^\[\d+\] test workload, seed \d+, clk_core", text, re.M):
    sys.exit(f"BENCH FIGURES FAIL: {args.log} is not the log of a workload run")
if not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text:
    sys.exit(f"BENCH FIGURES FAIL: the workload run in {args.log} did not pass")

failures = []
print(f"{'figure':<40} {'1.1, 8':>8} {'1.4, 8':>8}")
for name, label, reference, side in REFERENCE:
    values = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
    if len(values) != 1:
        sys.exit(f"BENCH FIGURES FAIL: {len(values)} lines of FIGURE {name} in {args.log}")
    try:
        value = float(values[0])
    except ValueError:
        sys.exit(f"BENCH FIGURES FAIL: unparsed value {values[0]} of FIGURE {name}")
    print(f"{label:<40} {reference:>8.3f} {value:>8.3f}")
    if (side == "at most" and value > reference) or (side == "at least" and value < reference):
        failures.append(f"{label} {value:.3f}, 1.1 gave {reference:.3f}")

if failures:
    for failure in failures:
        print(f"WORSE {failure}")
    sys.exit(f"BENCH FIGURES FAIL: {len(failures)} figures worse than 1.1's at eight lanes")
print("BENCH FIGURES PASS: the eight-lane figures of 1.1 hold")

#!/usr/bin/env python3
# ==============================================================================
# bench_design.py
# Design file of 1.6 with more bench runs
# ==============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file whose runs are kept")
parser.add_argument("out")
parser.add_argument("--add", nargs="+", required=True, help="plusargs of each added run")
args = parser.parse_args()

try:
    design = json.load(open(args.design))
    runs = design["bench"]["plusargs"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"BENCH DESIGN FAIL: no bench runs in {args.design} ({error})")

for plusargs in args.add:
    if plusargs in runs:
        sys.exit(f"BENCH DESIGN FAIL: {plusargs} is already a run of {args.design}")
    runs.append(plusargs)

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

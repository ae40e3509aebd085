#!/usr/bin/env python3
# ==============================================================================
# compare_mutants.py
# Mutants and coverage of a bench trial against run 39
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys

# mutants_run39.csv is sign-off's mutants/mutants.csv of run 39 for the
# configuration of 1.1 at 1.25 ns, with the path before eco/src/ stripped
# from the change column and nothing else altered.
parser = argparse.ArgumentParser()
parser.add_argument("trial", help="sign-off output folder of the trial's coverage and mutants run")
parser.add_argument("--reference", default="tests/bench_1_3/mutants_run39.csv")
args = parser.parse_args()

# Coverage of run 39, 1.1 at 1.25 ns: report.json, checks.coverage.figures,
# as sign-off prints them (three decimals)
REFERENCE_LINES_PERCENT    = 99.692
REFERENCE_BRANCHES_PERCENT = 98.502

FIELDS = ["number", "draw", "verdict", "run", "change"]
SOURCE_PREFIX = re.compile(r"^[^\s:]*?src/(?=rtl/)")


def read_mutants(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        sys.exit(f"MUTANT COMPARISON FAIL: cannot read {path}: {error.strerror}")
    if not rows or rows[0] != FIELDS:
        sys.exit(f"MUTANT COMPARISON FAIL: {path} does not start with the header {','.join(FIELDS)}")
    mutants = {}
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(FIELDS) or not row[0].isdigit() or not row[1] or not row[2]:
            sys.exit(f"MUTANT COMPARISON FAIL: {path}:{line}: unparsed row {row}")
        number, draw, verdict, _, change = row
        # The copies of the sources sit in other folders from run to run.
        key = (draw, int(number), SOURCE_PREFIX.sub("", change))
        if key in mutants:
            sys.exit(f"MUTANT COMPARISON FAIL: {path}:{line}: mutant {number} of draw {draw} appears twice")
        mutants[key] = verdict
    if not mutants:
        sys.exit(f"MUTANT COMPARISON FAIL: {path} holds no mutant")
    return mutants


reference = read_mutants(args.reference)
trial = read_mutants(os.path.join(args.trial, "mutants", "mutants.csv"))

# ------------------------------------------------------------------------------
# Mutant by mutant
# ------------------------------------------------------------------------------

losses = []
print(f"{'number':>6}  {'draw':<8} {'run 39':<10} {'trial':<10} change")
for key in sorted(reference, key=lambda key: (key[1], key[0])):
    draw, number, change = key
    before = reference[key]
    after = trial.get(key, "absent")
    print(f"{number:>6}  {draw:<8} {before:<10} {after:<10} {change[:100]}")
    if after == "absent":
        losses.append(f"mutant {number} of draw {draw} is absent from the trial: {change}")
    elif before == "caught" and after != "caught":
        losses.append(f"mutant {number} of draw {draw} caught in run 39, {after} in the trial: {change}")

for key in sorted(set(trial) - set(reference), key=lambda key: (key[1], key[0])):
    draw, number, change = key
    print(f"{number:>6}  {draw:<8} {'-':<10} {trial[key]:<10} {change[:100]}")

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

report_path = os.path.join(args.trial, "report.json")
try:
    figures = json.load(open(report_path))["checks"]["coverage"]["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"MUTANT COMPARISON FAIL: no coverage figures in {report_path} ({error})")

print()
print(f"{'coverage':<10} {'run 39':>8} {'trial':>8}")
for name, least in (("lines", REFERENCE_LINES_PERCENT), ("branches", REFERENCE_BRANCHES_PERCENT)):
    try:
        value = float(figures[f"{name}_percent"]["value"])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"MUTANT COMPARISON FAIL: no {name}_percent figure in {report_path}")
    # Compared as printed, so that the same count of covered lines is no loss.
    value = round(value, 3)
    print(f"{name:<10} {least:>8.3f} {value:>8.3f}")
    if value < least:
        losses.append(f"{name} coverage {value:.3f} % below run 39's {least:.3f} %")

print()
for loss in losses:
    print(f"LOSS {loss}")
caught = sum(verdict == "caught" for verdict in reference.values())
if losses:
    print(f"MUTANT COMPARISON FAIL: {len(losses)} losses against run 39 in {args.trial}")
    sys.exit(1)
print(f"MUTANT COMPARISON PASS: {caught} mutants caught in run 39 all caught, coverage at least run 39's")

#!/usr/bin/env python3
# ==============================================================================
# compare_mutants.py
# Mutants and coverage of 1.6 against 1.5
# ==============================================================================

import argparse
import csv
import glob
import json
import os
import re
import sys

# mutants_1_5.csv is sign-off's mutants/mutants.csv of kajaani_txp_1_5 from
# the build of the release layout (run 76), with the path before rtl/ taken
# out of the change column and nothing else altered.
parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="sign-off output folder of a 1.6 run with coverage and mutants")
parser.add_argument("--reference", default="tests/bench_1_6/mutants_1_5.csv")
parser.add_argument("--patch", default="metal_eco/rtl.patch")
parser.add_argument("--sources", default="build/src_1_6/rtl")
args = parser.parse_args()

# Coverage of 1.5 in run 76: report.json, checks.coverage.figures, as
# sign-off prints them (three decimals)
REFERENCE_LINES_PERCENT    = 99.692
REFERENCE_BRANCHES_PERCENT = 98.502

FIELDS = ["number", "draw", "verdict", "run", "change"]
SOURCE_PREFIX = re.compile(r"^[^\s:]*?(?=rtl/[\w.]+:\d+: )")
PLACE = re.compile(r"^(rtl/[\w.]+):(\d+): (.*)$", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


def fail(message):
    sys.exit(f"MUTANT COMPARISON FAIL: {message}")


# ------------------------------------------------------------------------------
# Lines of the patch
# ------------------------------------------------------------------------------

# For each file that the patch alters: its hunks as (old start, old length,
# new start, new length, lines), each line with its mark (' ', '-', '+').
def read_patch(path):
    hunks = {}
    current = None
    hunk = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("--- "):
            hunk = None
        elif line.startswith("+++ "):
            current = re.sub(r"^b/", "", line[4:].split("\t")[0])
            hunks[current] = []
        elif line.startswith("@@ "):
            match = re.match(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", line)
            if not match or current is None:
                fail(f"{path}:{number}: unparsed hunk header")
            old_start, old_length, new_start, new_length = (
                int(value) if value is not None else 1 for value in match.groups())
            hunk = (old_start, old_length, new_start, new_length, [])
            hunks[current].append(hunk)
        elif hunk is not None and line[:1] in (" ", "-", "+"):
            hunk[4].append(line[0])
        elif hunk is not None and line.startswith("\\"):
            continue
        elif line.startswith("diff ") or not line:
            continue
        else:
            fail(f"{path}:{number}: unparsed line")
    if not hunks:
        fail(f"{path} alters no file")
    return hunks


# Line of 1.5 to line of 1.6, or None where the patch removes or replaces it
def map_line(file_hunks, line):
    offset = 0
    for old_start, old_length, new_start, new_length, marks in file_hunks:
        if line < old_start:
            break
        if line < old_start + old_length:
            old, new = old_start, new_start
            for mark in marks:
                if mark == "+":
                    new += 1
                    continue
                if old == line:
                    return new if mark == " " else None
                old += 1
                if mark == " ":
                    new += 1
            fail(f"line {line} falls in a hunk that does not hold it")
        offset = (new_start + new_length) - (old_start + old_length)
    return line + offset


patch = read_patch(args.patch)

# Names on the removed lines that no 1.6 source holds any longer
sources = sorted(glob.glob(os.path.join(args.sources, "*.sv")))
if not sources:
    fail(f"no 1.6 sources in {args.sources}")
text_1_6 = set()
for source in sources:
    text_1_6.update(IDENTIFIER.findall(open(source).read()))
removed_names = set()
for line in open(args.patch).read().splitlines():
    if line.startswith("-") and not line.startswith("---"):
        code = re.sub(r"//.*|/\*.*?\*/", "", line[1:])
        removed_names.update(name for name in IDENTIFIER.findall(code) if name not in text_1_6)


# Change text of 1.5 as 1.6 would print it, or None for a mutant of the
# changed logic
def moved(change):
    match = PLACE.match(change)
    if match:
        path, line, rest = match.group(1), int(match.group(2)), match.group(3)
        if path in patch:
            new_line = map_line(patch[path], line)
            if new_line is None:
                return None
            change = f"{path}:{new_line}: {rest}"
    if removed_names & set(IDENTIFIER.findall(change)):
        return None
    return change


# ------------------------------------------------------------------------------
# Mutant tables
# ------------------------------------------------------------------------------

def read_mutants(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != FIELDS:
        fail(f"{path} does not start with the header {','.join(FIELDS)}")
    mutants = []
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(FIELDS) or not row[0].isdigit() or not row[1] or not row[2]:
            fail(f"{path}:{line}: unparsed row {row}")
        number, draw, verdict, _, change = row
        mutants.append((int(number), draw, verdict, SOURCE_PREFIX.sub("", change)))
    if not mutants:
        fail(f"{path} holds no mutant")
    return mutants


reference = read_mutants(args.reference)
trial = read_mutants(os.path.join(args.signoff, "mutants", "mutants.csv"))

# The numbers of a draw shift when a mutant is replaced, so the mutants of
# 1.6 are found by their change text.
trial_by_change = {}
for number, draw, verdict, change in trial:
    if change in trial_by_change:
        fail(f"the change of mutant {number} appears twice in {args.signoff}: {change}")
    trial_by_change[change] = (number, draw, verdict)

# ------------------------------------------------------------------------------
# Mutant by mutant
# ------------------------------------------------------------------------------

losses = []
matched = set()
changed = 0
absent = 0
print(f"{'1.5':>6}  {'draw':<8} {'verdict':<10} {'1.6':>6}  {'verdict':<10} change")
for number, draw, before, change in sorted(reference, key=lambda mutant: (mutant[1], mutant[0])):
    target = moved(change)
    if target is None:
        changed += 1
        print(f"{number:>6}  {draw:<8} {before:<10} {'-':>6}  {'changed':<10} {change[:100]}")
        continue
    found = trial_by_change.get(target)
    if found is None:
        absent += 1
        print(f"{number:>6}  {draw:<8} {before:<10} {'-':>6}  {'absent':<10} {target[:100]}")
        if before == "caught":
            losses.append(f"mutant {number} of draw {draw} caught in 1.5 is absent from the draw of 1.6: {target}")
        continue
    matched.add(target)
    new_number, new_draw, after = found
    print(f"{number:>6}  {draw:<8} {before:<10} {new_number:>6}  {after:<10} {target[:100]}")
    if before == "caught" and after != "caught":
        losses.append(f"mutant {number} of draw {draw} caught in 1.5, {after} in 1.6 as mutant {new_number}: {target}")

# A mutant new to 1.6 must be caught or proved, unless 1.5 drew none there
new_survivors = []
for number, draw, verdict, change in sorted(trial, key=lambda mutant: (mutant[1], mutant[0])):
    if change not in matched:
        print(f"{'-':>6}  {draw:<8} {'-':<10} {number:>6}  {verdict:<10} {change[:100]}")
        if verdict == "survived":
            new_survivors.append(f"mutant {number} of draw {draw}, new in 1.6, survived: {change}")

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

report_path = os.path.join(args.signoff, "report.json")
try:
    figures = json.load(open(report_path))["checks"]["coverage"]["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no coverage figures in {report_path} ({error})")

print()
print(f"{'coverage':<10} {'1.5':>8} {'1.6':>8}")
for name, least in (("lines", REFERENCE_LINES_PERCENT), ("branches", REFERENCE_BRANCHES_PERCENT)):
    try:
        value = float(figures[f"{name}_percent"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"no {name}_percent figure in {report_path}")
    # Compared as printed, so that the same count of covered lines is no loss.
    value = round(value, 3)
    print(f"{name:<10} {least:>8.3f} {value:>8.3f}")
    if value < least:
        losses.append(f"{name} coverage {value:.3f} % below 1.5's {least:.3f} %")

print()
for survivor in new_survivors:
    print(f"SURVIVOR {survivor}")
for loss in losses:
    print(f"LOSS {loss}")
if losses or new_survivors:
    fail(f"{len(losses)} losses against 1.5 and {len(new_survivors)} new survivors in {args.signoff}")
caught = sum(verdict == "caught" and moved(change) is not None for _, _, verdict, change in reference)
print(f"MUTANT COMPARISON PASS: {caught} mutants caught in 1.5 outside the changed lines all caught in 1.6, "
      f"{changed} in the changed lines, {absent} not drawn again, no new survivor, coverage at least 1.5's")

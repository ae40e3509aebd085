#!/usr/bin/env python3
# ==============================================================================
# compare_mutants.py
# Mutants and coverage of 1.4 against run 47
# ==============================================================================

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys

# mutants_run47.csv is sign-off's mutants/mutants.csv of run 47 for the
# configuration of 1.2 (the RTL of 1.1 at 1.25 ns), with the path before
# eco/src/ stripped from the change column and nothing else altered.
parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="sign-off output folder of a 1.4 run with coverage and mutants")
parser.add_argument("--reference", default="tests/bench_1_4/mutants_run47.csv")
parser.add_argument("--patch", default="wide/rtl.patch")
parser.add_argument("--sources", default="build/wide/src/rtl")
parser.add_argument("--own", help="verdicts.csv of the own runs of mutants absent from the draw of 1.4")
parser.add_argument("--own-patches", default="tests/bench_1_4/mutants")
args = parser.parse_args()

# Coverage of run 47, 1.2 at 1.25 ns: report.json, checks.coverage.figures,
# as sign-off prints them (three decimals)
REFERENCE_LINES_PERCENT    = 99.692
REFERENCE_BRANCHES_PERCENT = 98.502

FIELDS = ["number", "draw", "verdict", "run", "change"]
OWN_FIELDS = ["mutant", "name", "verdict", "patch_sha256", "run"]
SOURCE_PREFIX = re.compile(r"^[^\s:]*?src/(?=rtl/)")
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


# Line of 1.1 to line of 1.4, or None where the patch removes or replaces it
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

# Names on the lines that the patch removes and that no 1.4 source holds any
# longer (the pairs' instances, enables and data, the half-use terms)
sources = sorted(glob.glob(os.path.join(args.sources, "*.sv")))
if not sources:
    fail(f"no 1.4 sources in {args.sources}")
text_1_4 = set()
for source in sources:
    text_1_4.update(IDENTIFIER.findall(open(source).read()))
removed_names = set()
for line in open(args.patch).read().splitlines():
    if line.startswith("-") and not line.startswith("---"):
        code = re.sub(r"//.*|/\*.*?\*/", "", line[1:])
        removed_names.update(name for name in IDENTIFIER.findall(code) if name not in text_1_4)


# Change text of 1.1 as 1.4 would print it, or None for a mutant of the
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
reference_numbers = [number for number, _, _, _ in reference]
if len(set(reference_numbers)) != len(reference_numbers):
    fail(f"mutant numbers repeat in {args.reference}")

# ------------------------------------------------------------------------------
# Own runs of absent mutants
# ------------------------------------------------------------------------------

# A verdict holds only for the patch that it was run on, so the patch must
# still exist, name the same mutant on its first line and hash the same.
def read_own(path):
    own = {}
    if path is None:
        return own
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != OWN_FIELDS:
        fail(f"{path} does not start with the header {','.join(OWN_FIELDS)}")
    for line, row in enumerate(rows[1:], 2):
        if (len(row) != len(OWN_FIELDS) or not row[0].isdigit() or not re.fullmatch(r"[\w-]+", row[1])
                or row[2] not in ("caught", "survived") or not re.fullmatch(r"[0-9a-f]{64}", row[3])
                or (row[2] == "caught") != bool(row[4])):
            fail(f"{path}:{line}: unparsed row {row}")
        number = int(row[0])
        if number not in reference_numbers:
            fail(f"{path}:{line}: mutant {number} is not in {args.reference}")
        if number in own:
            fail(f"{path}:{line}: mutant {number} appears twice")
        own[number] = tuple(row[1:])
    return own


# (name, verdict, description) of the own run of a mutant, verdict None
# where there is no valid one
def own_run(number):
    if number not in own:
        return None, None, "with no own run"
    name, verdict, digest, run = own[number]
    path = os.path.join(args.own_patches, f"{name}.patch")
    try:
        content = open(path, "rb").read()
    except OSError:
        return name, None, f"with no own patch {path}"
    if not content.startswith(f"mutant of run 47: {number},".encode()):
        return name, None, f"and {path} is not a patch of mutant {number}"
    if hashlib.sha256(content).hexdigest() != digest:
        return name, None, f"and {path} has changed since its own run"
    if verdict == "caught":
        return name, verdict, f"caught by its own run {name} ({run})"
    return name, verdict, f"{verdict} in its own run {name}"


own = read_own(args.own)

# The numbers of a draw shift when a mutant is replaced, so the mutants of
# 1.4 are found by their change text.
trial_by_change = {}
for number, draw, verdict, change in trial:
    if change in trial_by_change:
        fail(f"the change of mutant {number} appears twice in {args.signoff}: {change}")
    trial_by_change[change] = (number, draw, verdict)

# ------------------------------------------------------------------------------
# Mutant by mutant
# ------------------------------------------------------------------------------

losses = []
absent = 0
own_caught = []
own_used = set()
matched = set()
changed = 0
print(f"{'run 47':>6}  {'draw':<8} {'verdict':<10} {'1.4':>6}  {'verdict':<10} change")
for number, draw, before, change in sorted(reference, key=lambda mutant: (mutant[1], mutant[0])):
    target = moved(change)
    if target is None:
        changed += 1
        print(f"{number:>6}  {draw:<8} {before:<10} {'-':>6}  {'changed':<10} {change[:100]}")
        continue
    found = trial_by_change.get(target)
    if found is None:
        print(f"{number:>6}  {draw:<8} {before:<10} {'-':>6}  {'absent':<10} {target[:100]}")
        if before == "caught":
            absent += 1
            name, verdict, description = own_run(number)
            own_used.add(number)
            text = f"mutant {number} of draw {draw} caught in run 47 is absent from the draw of 1.4, {description}: {target}"
            if verdict == "caught":
                own_caught.append((name, text))
            else:
                losses.append(text)
        continue
    matched.add(target)
    new_number, new_draw, after = found
    print(f"{number:>6}  {draw:<8} {before:<10} {new_number:>6}  {after:<10} {target[:100]}")
    if before == "caught" and after != "caught":
        losses.append(f"mutant {number} of draw {draw} caught in run 47, {after} in 1.4 as mutant {new_number}: {target}")

for number, draw, verdict, change in sorted(trial, key=lambda mutant: (mutant[1], mutant[0])):
    if change not in matched:
        print(f"{'-':>6}  {draw:<8} {'-':<10} {number:>6}  {verdict:<10} {change[:100]}")

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

report_path = os.path.join(args.signoff, "report.json")
try:
    figures = json.load(open(report_path))["checks"]["coverage"]["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no coverage figures in {report_path} ({error})")

print()
print(f"{'coverage':<10} {'run 47':>8} {'1.4':>8}")
for name, least in (("lines", REFERENCE_LINES_PERCENT), ("branches", REFERENCE_BRANCHES_PERCENT)):
    try:
        value = float(figures[f"{name}_percent"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"no {name}_percent figure in {report_path}")
    # Compared as printed, so that the same count of covered lines is no loss.
    value = round(value, 3)
    print(f"{name:<10} {least:>8.3f} {value:>8.3f}")
    if value < least:
        losses.append(f"{name} coverage {value:.3f} % below run 47's {least:.3f} %")

print()
for number in sorted(set(own) - own_used):
    print(f"UNUSED own run {own[number][0]} of mutant {number}, which is not an absent mutant caught in run 47")
for _, text in own_caught:
    print(f"OWN {text}")
for loss in losses:
    print(f"LOSS {loss}")
caught = sum(verdict == "caught" and moved(change) is not None for _, _, verdict, change in reference)
if losses:
    fail(f"{len(losses)} losses against run 47 in {args.signoff} "
         f"({absent - len(own_caught)} of them not drawn in 1.4 and not caught by an own run)")
own_names = ", ".join(name for name, _ in own_caught) or "none"
print(f"MUTANT COMPARISON PASS: {caught} mutants caught in run 47 outside the changed lines all caught in 1.4, "
      f"{len(own_caught)} of them absent from its draw and caught by their own runs ({own_names}), "
      f"{changed} in the changed lines, coverage at least run 47's")

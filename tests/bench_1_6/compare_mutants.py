#!/usr/bin/env python3
# ==============================================================================
# compare_mutants.py
# Mutants and coverage of a release against the last
# ==============================================================================

import argparse
import hashlib
import csv
import glob
import json
import os
import re
import sys

# mutants_1_5.csv is sign-off's mutants/mutants.csv of kajaani_txp_1_5 from
# the build of the release layout (run 76), with the path before rtl/ taken
# out of the change column and nothing else altered. The coverage defaults
# are those of 1.5 in run 76 (report.json, checks.coverage.figures, as
# sign-off prints them, three decimals).
parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="sign-off output folder of the new release with coverage and mutants")
parser.add_argument("--reference", default="tests/bench_1_6/mutants_1_5.csv")
parser.add_argument("--patch", default="metal_eco/rtl.patch")
parser.add_argument("--sources", default="build/src_1_6/rtl")
parser.add_argument("--releases", nargs=2, default=["1.5", "1.6"], metavar=("OLD", "NEW"))
parser.add_argument("--coverage", nargs=2, type=float, default=[99.692, 98.502], metavar=("LINES", "BRANCHES"),
                    help="line and branch coverage of the reference in percent")
parser.add_argument("--own", help="verdicts.csv of the own runs of mutants absent from the new draw")
parser.add_argument("--own-patches", help="folder of the own runs' patches")
parser.add_argument("--own-label", help="the reference run as the patches' first line names it, such as 'run 120'")
parser.add_argument("--uncovered", help="coverage/uncovered.txt of the reference: compare the points that are "
                    "not covered, moved by the patch, in place of the percentages")
args = parser.parse_args()

OLD, NEW = args.releases
REFERENCE_LINES_PERCENT, REFERENCE_BRANCHES_PERCENT = args.coverage

FIELDS = ["number", "draw", "verdict", "run", "change"]
SOURCE_PREFIX = re.compile(r"^[^\s:]*?(?=rtl/[\w.]+:\d+: )")
PLACE = re.compile(r"^(rtl/[\w.]+):(\d+): (.*)$", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(")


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


# Old line to new line, or None where the patch removes or replaces it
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

# Names on the removed lines that no new source holds any longer
sources = sorted(glob.glob(os.path.join(args.sources, "*.sv")))
if not sources:
    fail(f"no {NEW} sources in {args.sources}")
new_text = set()
for source in sources:
    new_text.update(IDENTIFIER.findall(open(source).read()))
removed_names = set()
instances = {"-": {}, "+": {}}
for line in open(args.patch).read().splitlines():
    if line[:1] not in ("-", "+") or line.startswith(("---", "+++")):
        continue
    code = re.sub(r"//.*|/\*.*?\*/", "", line[1:])
    match = INSTANCE.match(code)
    if match:
        instances[line[0]][match.group(2)] = match.group(1)
    if line[0] == "-":
        removed_names.update(name for name in IDENTIFIER.findall(code) if name not in new_text)

# An instance that keeps its name but whose module the patch replaces holds
# changed logic as well.
replaced_instances = {name for name, module in instances["-"].items()
                      if instances["+"].get(name, module) != module}


# Old change text as the new release would print it, or None for a mutant
# of the changed logic
def moved(change):
    match = PLACE.match(change)
    if match:
        path, line, rest = match.group(1), int(match.group(2)), match.group(3)
        if path in patch:
            new_line = map_line(patch[path], line)
            if new_line is None:
                return None
            change = f"{path}:{new_line}: {rest}"
    if (removed_names | replaced_instances) & set(IDENTIFIER.findall(change)):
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
reference_numbers = {number for number, _, _, _ in reference}

# ------------------------------------------------------------------------------
# Own runs of absent mutants
# ------------------------------------------------------------------------------

# A mutant that the reference caught and the new draw does not hold counts
# only with an own run on the new sources. A verdict holds only for the
# patch that it was run on, so the patch must still exist, name the same
# mutant on its first line and hash the same.
OWN_FIELDS = ["mutant", "name", "verdict", "patch_sha256", "run"]
if args.own and not (args.own_patches and args.own_label):
    fail("--own needs --own-patches and --own-label")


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
    if not content.startswith(f"mutant of {args.own_label}: {number},".encode()):
        return name, None, f"and {path} is not a patch of mutant {number}"
    if hashlib.sha256(content).hexdigest() != digest:
        return name, None, f"and {path} has changed since its own run"
    if verdict == "caught":
        return name, verdict, f"caught by its own run {name} ({run})"
    return name, verdict, f"{verdict} in its own run {name}"


own = read_own(args.own)
own_used = set()
own_caught = []

# The numbers of a draw shift when a mutant is replaced, so the mutants of
# the new release are found by their change text.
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
print(f"{OLD:>6}  {'draw':<8} {'verdict':<10} {NEW:>6}  {'verdict':<10} change")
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
            name, verdict, description = own_run(number)
            own_used.add(number)
            text = f"mutant {number} of draw {draw} caught in {OLD} is absent from the draw of {NEW}, {description}: {target}"
            if verdict == "caught":
                own_caught.append(text)
            else:
                losses.append(text)
        continue
    matched.add(target)
    new_number, new_draw, after = found
    print(f"{number:>6}  {draw:<8} {before:<10} {new_number:>6}  {after:<10} {target[:100]}")
    if before == "caught" and after != "caught":
        losses.append(f"mutant {number} of draw {draw} caught in {OLD}, {after} in {NEW} as mutant {new_number}: "
                      f"{target}")

# A new mutant must be caught or proved, unless the old release drew none there
new_survivors = []
for number, draw, verdict, change in sorted(trial, key=lambda mutant: (mutant[1], mutant[0])):
    if change not in matched:
        print(f"{'-':>6}  {draw:<8} {'-':<10} {number:>6}  {verdict:<10} {change[:100]}")
        if verdict == "survived":
            new_survivors.append(f"mutant {number} of draw {draw}, new in {NEW}, survived: {change}")

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

report_path = os.path.join(args.signoff, "report.json")
try:
    figures = json.load(open(report_path))["checks"]["coverage"]["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no coverage figures in {report_path} ({error})")

print()
print(f"{'coverage':<10} {OLD:>8} {NEW:>8}")
for name, least in (("lines", REFERENCE_LINES_PERCENT), ("branches", REFERENCE_BRANCHES_PERCENT)):
    try:
        value = float(figures[f"{name}_percent"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"no {name}_percent figure in {report_path}")
    # Compared as printed, so that the same count of covered lines is no loss.
    value = round(value, 3)
    print(f"{name:<10} {least:>8.3f} {value:>8.3f}")
    if value < least and not args.uncovered:
        losses.append(f"{name} coverage {value:.3f} % below {OLD}'s {least:.3f} %")


# Points that are not covered, as (file, line, kind, code), from a
# coverage/uncovered.txt (path, module, kind and code, tab-separated)
POINT = re.compile(r"^(?:[^\t]*/)?(rtl/[\w.]+):(\d+)\t[^\t]*\t([^\t]+)\t(.*)$")


def read_uncovered(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    points = []
    for number, line in enumerate(lines, 1):
        match = POINT.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        points.append((match.group(1), int(match.group(2)), match.group(3), " ".join(match.group(4).split())))
    return points


# A patch that removes lines lowers the percentage with the same points
# left out, so the points are compared: every point that the new release
# does not cover must be one that the reference did not cover either. A
# point of a line that the patch keeps is matched at its moved place. A
# point of a line that the patch rewrites is matched, in line order, to a
# point of the new release of the same file, kind and code on a line that
# the patch adds; any other point on a new line must be covered.
if args.uncovered:
    moved_points = set()
    rewritten = []
    old_points = read_uncovered(args.uncovered)
    for path, line, kind, code in old_points:
        new_line = map_line(patch[path], line) if path in patch else line
        if new_line is None:
            rewritten.append((path, line, kind, code))
        else:
            moved_points.add((path, new_line, kind))
    new_points = read_uncovered(os.path.join(args.signoff, "coverage", "uncovered.txt"))
    for path, line, kind, code in sorted(new_points):
        if (path, line, kind) in moved_points:
            print(f"not covered in {NEW}: {path}:{line} ({kind}), not covered in {OLD} either")
            continue
        twin = next((point for point in rewritten if point[0] == path and point[2] == kind and point[3] == code), None)
        if twin is not None:
            rewritten.remove(twin)
            print(f"not covered in {NEW}: {path}:{line} ({kind}), rewritten from {OLD}'s {path}:{twin[1]}, "
                  f"not covered there either")
            continue
        print(f"not covered in {NEW}: {path}:{line} ({kind}), covered in {OLD} or new")
        losses.append(f"{path}:{line} ({kind}) is not covered in {NEW}, but is in {OLD} or is new: {code}")
    print(f"{len(new_points)} points not covered in {NEW}, {len(old_points)} in {OLD}")

print()
for number in sorted(set(own) - own_used):
    print(f"UNUSED own run {own[number][0]} of mutant {number}, which is not an absent mutant caught in {OLD}")
for text in own_caught:
    print(f"OWN {text}")
for survivor in new_survivors:
    print(f"SURVIVOR {survivor}")
for loss in losses:
    print(f"LOSS {loss}")
if losses or new_survivors:
    fail(f"{len(losses)} losses against {OLD} and {len(new_survivors)} new survivors in {args.signoff}")
caught = sum(verdict == "caught" and moved(change) is not None for _, _, verdict, change in reference)
print(f"MUTANT COMPARISON PASS: {caught} mutants caught in {OLD} outside the changed lines all caught in {NEW}"
      f"{f' ({len(own_caught)} of them not drawn again and caught by their own runs)' if own_caught else ''}, "
      f"{changed} in the changed lines, {absent} not drawn again, no new survivor, "
      f"{'no point covered in ' + OLD + ' left uncovered' if args.uncovered else 'coverage at least ' + OLD + chr(39) + 's'}")

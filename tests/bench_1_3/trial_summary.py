#!/usr/bin/env python3
# ==============================================================================
# trial_summary.py
# Runs and reset coincidences of the bench trials
# ==============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--trials", default="build/grade/trials")
parser.add_argument("--periods", nargs="+", required=True, help="trial folders, such as 1_0")
parser.add_argument("--parts", nargs="+", required=True,
                    help="bench_gatesim, lanes_8, nudge_minus_N or nudge_plus_N")
parser.add_argument("--out", required=True)
args = parser.parse_args()

KINDS = [
    "ring_assert_rise", "ring_assert_fall", "ring_release_rise", "ring_release_fall",
    "core_assert_rise", "core_assert_fall", "core_release_rise", "core_release_fall",
    "core_edge_on_sample",
]
STARTS = ["seed1", "seed2", "seed3", "ones"]
COINCIDENCE = re.compile(r"COINCIDENCE (\w+) (\d+)")
CLOCK = re.compile(r"clk_core (\d+\.\d+) ns")
NUDGE = re.compile(r"nudge_(minus|plus)_(\d+)")

problems = []
rows = []

# ------------------------------------------------------------------------------
# One log
# ------------------------------------------------------------------------------


def read_log(path, period, passed):
    counts = dict.fromkeys(KINDS, 0)
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError:
        problems.append(f"missing log {path}")
        return counts
    seen = set()
    clock = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if clock is None and CLOCK.search(text):
            clock = CLOCK.search(text).group(1)
        if not text.startswith("COINCIDENCE"):
            continue
        match = COINCIDENCE.fullmatch(text)
        if not match or match.group(1) not in KINDS:
            problems.append(f"unparsed line {path}:{number}: {text}")
        elif match.group(1) in seen:
            problems.append(f"repeated line {path}:{number}: {text}")
        else:
            seen.add(match.group(1))
            counts[match.group(1)] = int(match.group(2))
    if clock is None:
        problems.append(f"no clk_core line in {path}")
    elif clock != f"{period:.3f}":
        problems.append(f"clk_core {clock} ns in {path}, not {period:.3f} ns")
    missing = [kind for kind in KINDS if kind not in seen]
    if passed and missing:
        which = "any kind" if len(missing) == len(KINDS) else ", ".join(missing)
        problems.append(f"no COINCIDENCE line for {which} in passing run {path}")
    return counts


# A row sums the counts of its runs, each given as (passed, log paths). A
# nudged run moves its placed resets off the clock edges, so only its verdict
# is judged.
def add_row(period, netlist, lanes, plusargs, runs, counted=True):
    totals = dict.fromkeys(KINDS, 0)
    for passed, logs in runs:
        for log in logs:
            for kind, count in read_log(log, period, passed).items():
                totals[kind] += count
    label = f"{period:.3f} ns {netlist} at {lanes} lanes{' ' + plusargs if plusargs else ''}"
    for kind in KINDS:
        if counted and totals[kind] == 0:
            problems.append(f"{kind} is 0 over {label}")
    rows.append([f"{period:.3f}", netlist, str(lanes), plusargs or "-",
                 str(sum(passed for passed, _ in runs)), str(sum(not passed for passed, _ in runs))]
                + [str(totals[kind]) for kind in KINDS])


# ------------------------------------------------------------------------------
# Sign-off's bench and gate simulation
# ------------------------------------------------------------------------------

# Sign-off names a run after its plusargs, each without its leading '+',
# joined by commas, and keeps its logs under bench/ and gatesim/NETLIST/.
def signoff_part(folder, period, plusargs):
    names = [",".join(word[1:] for word in entry.split()) for entry in plusargs]
    report_path = os.path.join(folder, "report.json")
    try:
        checks = json.load(open(report_path))["checks"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"no sign-off report {report_path} ({error})")
        checks = {}
    for check, netlist, prefix in (("bench", "RTL", "run"), ("gatesim", "synth", "synth"), ("gatesim", "final", "final")):
        status = {item["name"]: item["status"] for item in checks.get(check, {}).get("items", [])}
        runs = []
        for name in names:
            if f"{prefix}/{name}" not in status:
                problems.append(f"no {check} verdict for {prefix}/{name} in {report_path}")
            passed = status.get(f"{prefix}/{name}") == "pass"
            if check == "bench":
                logs = [os.path.join(folder, "bench", f"run.{name}.log")]
            else:
                logs = [os.path.join(folder, "gatesim", netlist, f"run.{name}.{start}.log") for start in STARTS]
            runs.append((passed, logs))
        add_row(period, netlist, 16, "", runs)


# ------------------------------------------------------------------------------
# Runs of the bench script
# ------------------------------------------------------------------------------

# The bench script drops every '+' from a run's name, and prints a PASS or
# FAIL line for each run in bench.log.
def script_part(folder, period, plusargs, lanes, nudge):
    if nudge:
        plusargs = [entry for entry in plusargs if entry.split()[0] == "+test=reset_transfer"]
    try:
        lines = open(os.path.join(folder, "bench.log")).read().splitlines()
    except OSError:
        problems.append(f"missing log {os.path.join(folder, 'bench.log')}")
        lines = []
    runs = []
    for entry in plusargs:
        verdicts = [line[:4] for line in lines if line[:4] in ("PASS", "FAIL") and line[4:].strip().startswith(entry + " ")]
        if len(verdicts) != 1:
            problems.append(f"no single verdict for {entry} in {folder}/bench.log")
        name = entry.replace("+", "").replace(" ", ",")
        runs.append((verdicts == ["PASS"], [os.path.join(folder, f"run.{name}.log")]))
    add_row(period, "RTL", lanes, nudge, runs, counted=not nudge)


# ------------------------------------------------------------------------------
# Trials
# ------------------------------------------------------------------------------

for trial in args.periods:
    design_path = os.path.join(args.trials, trial, "design.json")
    try:
        design = json.load(open(design_path))
        period = float([clock for clock in design["clocks"] if clock["port"] == "clk_core"][0]["period_ns"])
        plusargs = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        problems.append(f"no trial description {design_path} ({error})")
        continue
    for part in args.parts:
        folder = os.path.join(args.trials, trial, part)
        nudge = NUDGE.fullmatch(part)
        if part == "bench_gatesim":
            signoff_part(folder, period, plusargs)
        elif part == "lanes_8":
            script_part(folder, period, plusargs, 8, "")
        elif nudge:
            sign = "-" if nudge.group(1) == "minus" else "+"
            script_part(folder, period, plusargs, 16, f"+reset_nudge_ps={sign}{nudge.group(2)}")
        else:
            sys.exit(f"trial_summary: unknown part {part}")

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

header = ["period_ns", "netlist", "lanes", "plusargs", "passed", "failed"] + KINDS
widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
output = []
for row in [header] + rows:
    output.append("  ".join(cell.rjust(width) if column >= 4 else cell.ljust(width)
                            for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
output.append("")
output += problems
if problems:
    output.append(f"TRIAL SUMMARY FAIL: {len(problems)} problems")
else:
    output.append(f"TRIAL SUMMARY PASS: {len(rows)} rows, every coincidence seen")

text = "\n".join(output) + "\n"
with open(args.out, "w") as summary:
    summary.write(text)
print(text, end="")
sys.exit(1 if problems else 0)

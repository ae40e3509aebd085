#!/usr/bin/env python3
# ==============================================================================
# lead_trace.py
# TICK writes and time-out visits of a trace run
# ==============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of counterexamples on the copy of lead_trace.patch")
parser.add_argument("--period", type=float, required=True, help="clk_core period of the run in ns")
parser.add_argument("--writes", type=int, default=42)
parser.add_argument("--expect-start", type=int, help="walk start in clk_core edges after edge 1")
args = parser.parse_args()

WALK = 256
TIMEOUT_VISITS = 3

NUMBER = r"(-?\d+)"
REAL = r"(-?\d+\.\d+)"
PATTERNS = {
    "C1":       re.compile(rf"LEAD C1 {NUMBER}"),
    "SYNC":     re.compile(rf"LEAD SYNC {NUMBER}"),
    "CAPT":     re.compile(rf"LEAD CAPT {NUMBER}"),
    "TICKREG":  re.compile(rf"LEAD TICKREG {NUMBER} {NUMBER}"),
    "AGESTART": re.compile(rf"LEAD AGESTART {NUMBER}"),
    "VISIT":    re.compile(rf"LEAD VISIT {NUMBER} age {NUMBER} lost {NUMBER}"),
    "TPEND":    re.compile(rf"LEAD TPEND {NUMBER} clear {NUMBER}"),
    "CHECK":    re.compile(rf"LEAD CHECK {NUMBER}"),
    "PUSHNEG":  re.compile(rf"LEAD PUSHNEG {NUMBER}"),
    "ISSUE":    re.compile(rf"LEAD ISSUE {NUMBER} predicted_visit {NUMBER}"),
    "RELEASE":  re.compile(rf"LEAD RELEASE {NUMBER}"),
    "END":      re.compile(rf"LEAD END timeout {NUMBER}"),
    "WRITE":    re.compile(rf"LEAD WRITE line {NUMBER} offset {NUMBER} open_edge {REAL} now {REAL} "
                           rf"core_cycle {NUMBER} d {REAL} N0 {NUMBER} first_walk {NUMBER} phi {REAL}"),
}
STAGES = ["C1", "SYNC", "CAPT", "TICKREG"]
WITHIN_WRITE = {"AGESTART", "VISIT", "TPEND", "CHECK", "PUSHNEG", "ISSUE", "RELEASE"}
CLASSES = ["before visit edge", "at visit edge", "at next edge", "later", "walk missed"]


def fail(message):
    print(f"lead_trace.py: {args.log}: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Log
# ------------------------------------------------------------------------------

try:
    with open(args.log) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"cannot read: {error.strerror}")

header = next((line for line in lines if re.search(r"clk_core \d+\.\d+ ns", line)), None)
if header is None or "test counterexamples" not in header:
    fail("no header of a counterexamples run")
logged_period = float(re.search(r"clk_core (\d+\.\d+) ns", header).group(1))
if abs(logged_period - args.period) > 0.0005:
    fail(f"run at clk_core {logged_period:.3f} ns, not {args.period:.3f} ns")
if any(line.startswith("BENCH FAIL") for line in lines) or not any(line.startswith("BENCH PASS") for line in lines):
    fail("no BENCH PASS")

# ------------------------------------------------------------------------------
# Writes
# ------------------------------------------------------------------------------

# Stage lines come from every ring access, so the last of each before a
# WRITE line belongs to the TICK write that it reports.
writes = []
stages = {}
current = None
for number, line in enumerate(lines, 1):
    if not line.startswith("LEAD"):
        continue
    tag = line.split()[1] if len(line.split()) > 1 else ""
    pattern = PATTERNS.get(tag)
    match = pattern.fullmatch(line.rstrip()) if pattern else None
    if match is None:
        fail(f"line {number} cannot be parsed: {line.strip()}")
    values = match.groups()

    if tag in STAGES:
        stages[tag] = [int(value) for value in values]
        if tag == "C1":
            for later in STAGES[1:]:
                stages.pop(later, None)
        continue

    if tag == "WRITE":
        if current is not None:
            fail(f"line {current['line']}, offset {current['offset']}: no END before the next WRITE at log line {number}")
        for stage in STAGES:
            if stage not in stages:
                fail(f"line {number}: no {stage} line for the TICK write before it")
        if stages["TICKREG"][1] != 256:
            fail(f"line {number}: TICK loaded as {stages['TICKREG'][1]}, not 256")
        current = {
            "line": int(values[0]), "offset": int(values[1]), "phase": float(values[8]),
            "base": int(values[6]), "first_walk": int(values[7]),
            "edge_1": stages["C1"][0], "sync": stages["SYNC"][0], "capture": stages["CAPT"][0],
            "tick": stages["TICKREG"][0],
            "starts": [], "visits": [], "issue": None, "predicted": None, "release": None,
            "accepted": None, "timeout": None,
        }
        writes.append(current)
        stages = {}
        continue

    if current is None:
        if tag in WITHIN_WRITE - {"AGESTART"}:
            fail(f"line {number}: {tag} outside a write")
        if tag == "END":
            fail(f"line {number}: END without a WRITE")
        continue

    if tag == "AGESTART":
        current["starts"].append(int(values[0]))
    elif tag == "VISIT":
        current["visits"].append((int(values[0]), int(values[1])))
    elif tag == "ISSUE":
        current["issue"], current["predicted"] = int(values[0]), int(values[1])
    elif tag == "RELEASE":
        current["release"] = int(values[0])
    elif tag == "CHECK":
        if current["release"] is not None and current["accepted"] is None:
            current["accepted"] = int(values[0])
    elif tag == "END":
        current["timeout"] = int(values[0])
        current = None

if not writes:
    fail("no LEAD lines of a TICK write")
if current is not None:
    fail(f"no END for line {current['line']}, offset {current['offset']}")
if len(writes) != args.writes:
    fail(f"{len(writes)} TICK writes, not {args.writes}")

# ------------------------------------------------------------------------------
# Edges and classes
# ------------------------------------------------------------------------------

# The visit that times a read out is the fourth after it went in flight. The
# bench predicts one walk late when the read goes in flight before the host
# accepts the request and a visit falls in between.
for write in writes:
    where = f"line {write['line']}, offset {write['offset']}"
    for item in ["issue", "release", "accepted"]:
        if write[item] is None:
            fail(f"{where}: no {dict(issue='ISSUE', release='RELEASE', accepted='acceptance (CHECK) after the RELEASE')[item]}")
    if not write["starts"]:
        fail(f"{where}: no age walk start")
    if not write["visits"]:
        fail(f"{where}: no visit of the held line")
    start = write["starts"][0]
    first_visit, first_age = write["visits"][0]
    if first_age != 0:
        fail(f"{where}: first visit at {first_visit} with age {first_age}")
    if (first_visit - start - write["line"]) % WALK != 0:
        fail(f"{where}: visit at {first_visit} is off the walks that start at {start}")

    visit = first_visit + TIMEOUT_VISITS * WALK
    predicted_visit = write["predicted"] + (start - write["first_walk"]) - 1
    accepted = write["accepted"] - visit
    if visit != predicted_visit:
        kind = "walk missed"
    elif accepted < 0:
        kind = "before visit edge"
    elif accepted == 0:
        kind = "at visit edge"
    elif accepted == 1:
        kind = "at next edge"
    else:
        kind = "later"
    write.update(start=start, first_visit=first_visit, visit=visit, kind=kind)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Edge numbers count clk_core edges after the clk_ring edge that takes the
# write, so edge 1 is the first clk_core edge after it.
def edge(write, cycle):
    return cycle - write["edge_1"] + 1


columns = [
    ("line", 4), ("offset", 6), ("phase ns", 8), ("base", 4), ("first_walk", 10), ("sync", 4),
    ("capture", 7), ("TICK", 4), ("start", 5), ("visit 1", 7), ("predicted", 9), ("visit", 5),
    ("release", 7), ("accepted", 8), ("start-fw", 8), ("accepted-visit", 14), ("TIMEOUT", 7), ("class", 0),
]
print(f"clk_core {logged_period:.3f} ns, {len(writes)} TICK writes")
print("Edges are counted from the clk_ring edge that takes the write, and the phase is")
print("the time from that edge to edge 1.")
print()
print("  ".join(name.rjust(width) for name, width in columns))
previous_timeout = None
for write in writes:
    step = "-" if previous_timeout is None else f"+{write['timeout'] - previous_timeout}"
    previous_timeout = write["timeout"]
    cells = [
        write["line"], write["offset"], f"{write['phase']:.3f}", edge(write, write["base"]),
        edge(write, write["first_walk"]), edge(write, write["sync"]), edge(write, write["capture"]),
        edge(write, write["tick"]), edge(write, write["start"]), edge(write, write["first_visit"]),
        edge(write, write["predicted"]), edge(write, write["visit"]), edge(write, write["release"]),
        edge(write, write["accepted"]), write["start"] - write["first_walk"],
        write["accepted"] - write["visit"], step, write["kind"],
    ]
    print("  ".join(str(cell).rjust(width) for cell, (name, width) in zip(cells, columns)))


def tally(values):
    counts = collections.Counter(values)
    return ", ".join(f"{value} ({counts[value]})" for value in sorted(counts, key=lambda value: -counts[value]))


kinds = collections.Counter(write["kind"] for write in writes)
print()
print(f"Counts over {len(writes)} writes")
print(f"  walk start after edge 1             {tally(write['start'] - write['edge_1'] for write in writes)}")
print(f"  walk start - first_walk             {tally(write['start'] - write['first_walk'] for write in writes)}")
print(f"  acceptance against the visit edge   {', '.join(f'{kind} {kinds[kind]}' for kind in CLASSES)}")

# ------------------------------------------------------------------------------
# Expected walk start
# ------------------------------------------------------------------------------

if args.expect_start is not None:
    others = [write for write in writes if write["start"] - write["edge_1"] != args.expect_start]
    if others:
        fail(f"walk start not at edge 1 + {args.expect_start} in {len(others)} writes, first line "
             f"{others[0]['line']}, offset {others[0]['offset']} at edge 1 + {others[0]['start'] - others[0]['edge_1']}")

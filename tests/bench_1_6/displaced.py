#!/usr/bin/env python3
# ==============================================================================
# displaced.py
# Displaced revisits of the 1.6 bench on two RTLs
# ==============================================================================

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True, help="test names whose runs count revisits")
parser.add_argument("--passing", nargs="+", required=True, help="bench folders of the RTL of 1.6")
parser.add_argument("--failing", nargs="+", required=True, help="bench folders of the RTL of 1.5")
args = parser.parse_args()

FIGURE = re.compile(r"^FIGURE displaced_revisits (\d+)$", re.M)


def fail(message):
    sys.exit(f"DISPLACED REVISITS FAIL: {message}")


# (run name, passed, count) of every run of the named tests in a folder
def read_runs(folder):
    results = []
    for test in args.runs:
        logs = sorted(glob.glob(os.path.join(folder, f"run.test={test}.log")) +
                      glob.glob(os.path.join(folder, f"run.test={test},*.log")))
        if not logs:
            fail(f"no log of test {test} in {folder}")
        for log in logs:
            text = open(log).read()
            passed = bool(re.search(r"^BENCH PASS", text, re.M)) and "BENCH FAIL" not in text
            if not passed and not re.search(r"^BENCH FAIL", text, re.M):
                fail(f"{log} ends without a verdict")
            counts = FIGURE.findall(text)
            if len(counts) != 1:
                fail(f"{len(counts)} lines of FIGURE displaced_revisits in {log}")
            name = os.path.basename(log)[len("run."):-len(".log")]
            results.append((name, passed, int(counts[0])))
    return results


problems = []
print(f"{'RTL':<5} {'folder':<28} {'run':<36} {'verdict':<8} {'displaced':>9}")
for release, folders in (("1.6", args.passing), ("1.5", args.failing)):
    for folder in folders:
        results = read_runs(folder)
        for name, passed, count in results:
            print(f"{release:<5} {folder:<28} {name:<36} {'pass' if passed else 'fail':<8} {count:>9}")
            if release == "1.6" and (not passed or count != 0):
                problems.append(f"{name} in {folder} on 1.6: {'passed' if passed else 'failed'}, {count} displaced")
        if release == "1.5":
            total = sum(count for _, _, count in results)
            if total == 0:
                problems.append(f"the runs in {folder} count no displaced revisit on 1.5")
            if all(passed for _, passed, _ in results):
                problems.append(f"every run in {folder} passes on 1.5")

for problem in problems:
    print(f"WRONG {problem}")
if problems:
    fail(f"{len(problems)} results differ from the rule of 1.6")
print("DISPLACED REVISITS PASS: none on 1.6, and the bench of 1.6 rejects 1.5 with displaced revisits at each size")

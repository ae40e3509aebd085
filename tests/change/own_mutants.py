#!/usr/bin/env python3
# ==============================================================================
# own_mutants.py
# Mutants of the lines that change 1.1 alters
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", default="build/eco/src")
parser.add_argument("--design", default="eco/design.json")
parser.add_argument("--list", default="tests/cases/change/mutants.tsv")
parser.add_argument("--work", default="build/eco/own_mutants")
parser.add_argument("--survivors", default="tests/cases/change/survivors.tsv")
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Mutant list
# ------------------------------------------------------------------------------

mutants = []
for number, row in enumerate(open(args.list), 1):
    if row.startswith("#") or not row.strip():
        continue
    fields = row.rstrip("\n").split("\t")
    if len(fields) != 5:
        sys.exit(f"{args.list}:{number}: expected five fields, found {len(fields)}")
    identifier, lanes, name, original, mutated = fields
    if str(args.lanes) in lanes.split():
        mutants.append((int(identifier), name, original, mutated))
if not mutants:
    sys.exit(f"no mutant of {args.list} applies at LANES = {args.lanes}")

# ------------------------------------------------------------------------------
# Mutated copy
# ------------------------------------------------------------------------------

# Every mutant of one assignment becomes an arm of a select on the package
# variable that the +mutant plusarg sets, so that one build serves them all.
work = os.path.join(args.work, f"lanes_{args.lanes}")
source = os.path.join(work, "src")
shutil.rmtree(work, ignore_errors=True)
shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(source, "rtl"))
shutil.copytree(os.path.join(args.source, "tb"), os.path.join(source, "tb"))

by_line = {}
for identifier, name, original, mutated in mutants:
    path = os.path.join(source, "rtl", name)
    lines = open(path).read().split("\n")
    found = [index for index, line in enumerate(lines) if original in line]
    if len(found) != 1:
        sys.exit(f"mutant {identifier}: '{original}' found on {len(found)} lines of {name}")
    by_line.setdefault((path, found[0]), []).append((identifier, original, mutated))

for (path, index), arms in by_line.items():
    lines = open(path).read().split("\n")
    match = re.match(r"^(\s*assign\s+\w+\s*=\s*)(.*);\s*$", lines[index])
    if not match:
        sys.exit(f"{path}:{index + 1}: not a single assignment")
    head, expression = match.groups()
    select = ""
    for identifier, original, mutated in arms:
        changed = re.match(r"^(\s*assign\s+\w+\s*=\s*)(.*);\s*$", lines[index].replace(original, mutated))
        if not changed or changed.group(1) != head:
            sys.exit(f"mutant {identifier}: the mutated line is not an assignment to the same signal")
        arm = changed.group(2).strip()
        if arm == expression.strip():
            sys.exit(f"mutant {identifier}: the mutated line equals the original")
        select += f"(txp_mutant::selected == {identifier}) ? ({arm}) : "
    lines[index] = f"{head}{select}({expression});"
    open(path, "w").write("\n".join(lines))

top = os.path.join(source, "rtl", "kajaani_txp.sv")
text = open(top).read()
position = text.rindex("endmodule")
text = text[:position] + '  initial void\'($value$plusargs("mutant=%d", txp_mutant::selected));\n\n' + text[position:]
open(top, "w").write(text)
package = os.path.join(source, "rtl", "txp_mutant.sv")
open(package, "w").write("package txp_mutant;\n  int selected = 0;\nendpackage\n")

design = json.load(open(args.design))
design["files"] = [package] + [path.replace(args.source, source) for path in design["files"]]
design["bench"]["files"] = [path.replace(args.source, source) for path in design["bench"]["files"]]
design_path = os.path.join(work, "design.json")
json.dump(design, open(design_path, "w"), indent=2)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The bench is built once without assertions, as the sign-off's mutant check
# runs it, so that a kill comes from the bench's own checks.
runner = os.path.join(source, "tb", "run_bench.sh")
environment = dict(os.environ, BENCH_ROOT=os.getcwd(), BENCH_DESIGN=design_path, BENCH_WORK=work,
                   BENCH_LANES=str(args.lanes), BENCH_ASSERT="0", BENCH_THREADS=str(args.jobs))


def run(identifier):
    logs = os.path.join(work, f"mutant_{identifier}")
    result = subprocess.run([runner], env=dict(environment, BENCH_REUSE="1", BENCH_LOGS=logs,
                                               BENCH_PLUSARGS=f"+mutant={identifier}"),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    failed = [re.match(r"FAIL\s+(.*?)\s+[0-9.]+ s", line).group(1).replace(" ", ",")
              for line in result.stdout.splitlines() if line.startswith("FAIL")]
    passed = [line for line in result.stdout.splitlines() if line.startswith("PASS")]
    if result.returncode != 0 and not failed:
        return identifier, None, result.stdout.strip().splitlines()[-1:]
    return identifier, failed, len(passed)


build = subprocess.run([runner, "+no_run_matches_this"], env=environment,
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if build.returncode != 0:
    sys.exit(f"bench build failed:\n{build.stdout}")

baseline = run(0)
if baseline[1] is None or baseline[1]:
    sys.exit(f"the bench fails with no mutant on: {baseline[1]}")
print(f"no mutant: {baseline[2]} runs passed")

# Survivors listed with their reason and the better test that was tried.
# A listed mutant that is killed, or an unlisted one that survives, fails.
listed = {}
for number, row in enumerate(open(args.survivors), 1):
    if row.startswith("#") or not row.strip():
        continue
    fields = row.rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit(f"{args.survivors}:{number}: expected three fields, found {len(fields)}")
    identifier, lanes, reason = fields
    if str(args.lanes) in lanes.split():
        listed[int(identifier)] = reason

survivors = 0
unexpected = 0
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = sorted(pool.map(run, [identifier for identifier, _, _, _ in mutants]))
for identifier, failed, detail in results:
    if failed is None:
        print(f"mutant {identifier:2d}  ERROR     {detail}")
        survivors += 1
        unexpected += 1
    elif failed:
        print(f"mutant {identifier:2d}  killed    {' '.join(failed)}")
        if identifier in listed:
            print(f"mutant {identifier:2d}  is listed as a survivor but was killed")
            unexpected += 1
    else:
        survivors += 1
        if identifier in listed:
            print(f"mutant {identifier:2d}  SURVIVED  listed: {listed[identifier]}")
        else:
            print(f"mutant {identifier:2d}  SURVIVED  not listed")
            unexpected += 1
print(f"LANES = {args.lanes}: {len(results) - survivors} of {len(results)} mutants killed, "
      f"{survivors - unexpected} listed survivors")
sys.exit(1 if unexpected else 0)

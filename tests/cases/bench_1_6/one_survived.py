#!/usr/bin/env python3
# ==============================================================================
# one_survived.py
# Mutant output of 1.6 with one catch undone
# ==============================================================================

import argparse
import csv
import os
import re
import shutil
import sys

# The first mutant that 1.5 and 1.6 both caught, in a file that the patch of
# 1.6 leaves alone, is turned to survived in a copy of the output. The copy
# keeps the report, so that only this mutant can make the comparison fail.
# The mutant's number is printed.
parser = argparse.ArgumentParser()
parser.add_argument("signoff")
parser.add_argument("out")
parser.add_argument("--reference", default="tests/bench_1_6/mutants_1_5.csv")
parser.add_argument("--patch", default="metal_eco/rtl.patch")
args = parser.parse_args()

SOURCE_PREFIX = re.compile(r"^[^\s:]*?(?=rtl/[\w.]+:\d+: )")

patched = set(re.findall(r"^\+\+\+ b/(\S+)", open(args.patch).read(), re.M))
with open(args.reference, newline="") as table:
    caught = {SOURCE_PREFIX.sub("", row["change"]) for row in csv.DictReader(table) if row["verdict"] == "caught"}

source = os.path.join(args.signoff, "mutants", "mutants.csv")
with open(source, newline="") as table:
    rows = list(csv.reader(table))

chosen = None
for row in rows[1:]:
    change = SOURCE_PREFIX.sub("", row[4])
    if row[2] == "caught" and change in caught and change.split(":")[0] not in patched:
        row[2] = "survived"
        chosen = row[0]
        break
if chosen is None:
    sys.exit(f"no mutant caught in both {args.reference} and {source}")

os.makedirs(os.path.join(args.out, "mutants"), exist_ok=True)
with open(os.path.join(args.out, "mutants", "mutants.csv"), "w", newline="") as table:
    csv.writer(table, lineterminator="\n").writerows(rows)
shutil.copy(os.path.join(args.signoff, "report.json"), args.out)
print(chosen)

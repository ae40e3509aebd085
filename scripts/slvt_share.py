#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# SLVT share of the cells in a netlist
# ==============================================================================
"""Counts the standard cells of a gate netlist by threshold flavor and fails
when SLVT cells exceed the limit (25% of cells by default). Taps, fill and
decaps are left out of the count."""

import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S", re.MULTILINE)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: slvt_share.py NETLIST [LIMIT_PERCENT]")
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 25.0
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    counts = {}
    for name, flavor in CELL.findall(text):
        if PHYSICAL.match(name):
            continue
        counts[flavor] = counts.get(flavor, 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("slvt_share: no ASAP7 cells in %s" % sys.argv[1])

    share = 100.0 * counts.get("SL", 0) / total
    flavors = ", ".join("%s %d" % (flavor, count) for flavor, count in sorted(counts.items()))
    verdict = "PASS" if share <= limit else "FAIL"
    print("%s slvt_share %.1f%% of %d cells (%s), limit %.0f%%" % (verdict, share, total, flavors, limit))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

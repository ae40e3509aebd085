#!/usr/bin/env python3
# ==============================================================================
# strap_moved_1_4.py
# Copy of a routed DEF with one M7 strap moved
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

STRIPE = re.compile(r"((?:ROUTED|NEW)\s+M7\s+\d+\s+\+\s+SHAPE\s+STRIPE\s*\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*\(\s*)(\*|-?\d+)")


def fail(message):
    print(f"strap_moved: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with its first vertical M7 strap moved east.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--shift-um", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.def_file).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    nets = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS\b", text, re.S | re.M)
    if not units or not nets:
        fail(f"{arguments.def_file} gives no units or no SPECIALNETS section")
    shift = round(arguments.shift_um * int(units.group(1)))

    # A vertical strap has one x at both ends, the second often written as *.
    for match in STRIPE.finditer(text, nets.start(), nets.end()):
        if match.group(4) not in ("*", match.group(2)):
            continue
        x = int(match.group(2))
        second = match.group(4) if match.group(4) == "*" else str(x + shift)
        moved = match.group(1) + str(x + shift) + match.group(3) + second
        Path(arguments.output).write_text(text[:match.start()] + moved + text[match.end():])
        line = text.count("\n", 0, match.start()) + 1
        print(f"strap_moved: the M7 strap at x = {x / int(units.group(1)):.3f} um on line {line} "
              f"moved by {arguments.shift_um:g} um to {arguments.output}")
        return
    fail(f"no vertical M7 strap in the SPECIALNETS of {arguments.def_file}")


if __name__ == "__main__":
    main()

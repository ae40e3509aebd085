#!/usr/bin/env python3
# ==============================================================================
# damage.py
# Damaged copies of the rehearsed DEF
# ==============================================================================

import re
import sys

REGISTER = r"u_cfg.read_hold\[0\]$_DFFE_PP_"
HOLD_MUX = "_35909_"
SITE = 54
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def component_line(lines, name):
    prefix = f"    - {name} "
    for index, line in enumerate(lines):
        if line.startswith(prefix):
            return index
    raise SystemExit(f"damage: no component {name}")


def set_count(lines, change):
    for index, line in enumerate(lines):
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            lines[index] = f"COMPONENTS {int(match.group(1)) + change} ;\n"
            return
    raise SystemExit("damage: no COMPONENTS section")


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: damage.py CASE START.def CHANGED.def OUTPUT.def")
    case, start, changed, output = sys.argv[1:5]
    with open(start if case == "no_change" else changed) as channel:
        lines = channel.readlines()
    original = list(lines)

    if case == "cell_moved":
        index = component_line(lines, REGISTER)
        lines[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + SITE} ", lines[index], count=1)
    elif case == "cell_flipped":
        index = component_line(lines, REGISTER)
        lines[index] = re.sub(r"\) (\w+) ;", lambda match: f") {MIRRORED[match.group(1)]} ;", lines[index])
    elif case == "cell_resized":
        index = component_line(lines, HOLD_MUX)
        lines[index] = lines[index].replace("AO32x1_ASAP7_75t_R", "AO32x2_ASAP7_75t_R")
    elif case == "filler_removed":
        index = next(index for index, line in enumerate(lines) if line.startswith("    - FILLER_"))
        del lines[index]
        set_count(lines, -1)
    elif case == "cell_added":
        index = component_line(lines, REGISTER)
        match = re.search(r"PLACED \( (\d+) (\d+) \) (\w+)", lines[index])
        x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
        lines.insert(index + 1, f"    - metal_extra BUFx2_ASAP7_75t_R + PLACED ( {x - 10 * SITE} {y} ) {orient} ;\n")
        set_count(lines, 1)
    elif case not in ("as_built", "no_change"):
        raise SystemExit(f"damage: unknown case {case}")
    if case not in ("as_built", "no_change") and lines == original:
        raise SystemExit(f"damage: {case} left the DEF as it was")

    with open(output, "w") as channel:
        channel.writelines(lines)


if __name__ == "__main__":
    main()

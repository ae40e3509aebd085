#!/usr/bin/env python3
# ==============================================================================
# make_cases.py
# Damaged copies of the 1.5 abstract, one edit each
# ==============================================================================

import difflib
import sys
from pathlib import Path

M5_PITCH = 0.048
M7_PITCH = 0.064
ROW_PAIR = 0.54


class CaseError(Exception):
    pass


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pin_lines(lines, name):
    if f"  PIN {name}" not in lines:
        raise CaseError(f"no pin {name}")
    start = lines.index(f"  PIN {name}")
    return start, lines.index(f"  END {name}", start)


def first_rect(lines, start, end):
    for index in range(start, end):
        if lines[index].split()[:1] == ["RECT"]:
            return index
    raise CaseError(f"no RECT between lines {start + 1} and {end + 1}")


def with_rect(line, change):
    indent = line[:len(line) - len(line.lstrip())]
    x0, y0, x1, y1 = (float(word) for word in line.split()[1:5])
    return indent + "RECT  " + " ".join(number(value) for value in change(x0, y0, x1, y1)) + " ;"


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def pin_moved(lines):
    start, end = pin_lines(lines, "fch_ready")
    index = first_rect(lines, start, end)
    lines[index] = with_rect(lines[index], lambda x0, y0, x1, y1: (x0 + M5_PITCH, y0, x1 + M5_PITCH, y1))


def pin_layer(lines):
    start, end = pin_lines(lines, "fch_ready")
    index = next(index for index in range(start, end) if lines[index].split()[:1] == ["LAYER"])
    lines[index] = lines[index].replace("LAYER M5", "LAYER M6")


def pin_direction(lines):
    start, end = pin_lines(lines, "fch_ready")
    index = lines.index("    DIRECTION INPUT ;", start, end)
    lines[index] = "    DIRECTION OUTPUT ;"


def pin_renamed(lines):
    start, end = pin_lines(lines, "hint_valid")
    lines[start] = "  PIN hint_valid_renamed"
    lines[end] = "  END hint_valid_renamed"


def strap_missing(lines):
    start, end = pin_lines(lines, "VDD")
    del lines[first_rect(lines, start, end)]


def strap_moved(lines):
    start, end = pin_lines(lines, "VSS")
    index = first_rect(lines, start, end)
    lines[index] = with_rect(lines[index], lambda x0, y0, x1, y1: (x0 - M7_PITCH, y0, x1 - M7_PITCH, y1))


def strap_narrow(lines):
    start, end = pin_lines(lines, "VSS")
    index = first_rect(lines, start, end)
    lines[index] = with_rect(lines[index], lambda x0, y0, x1, y1: (x0, y0, x1 - M7_PITCH, y1))


def size_taller(lines):
    index = next(index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    words = lines[index].split()
    lines[index] = f"  SIZE {words[1]} BY {number(float(words[3]) + ROW_PAIR)} ;"


def obstruction_open(lines):
    start = lines.index("  OBS")
    layer = lines.index("    LAYER M4 ;", start)
    index = first_rect(lines, layer, len(lines))
    lines[index] = with_rect(lines[index], lambda x0, y0, x1, y1: (x0, y0, x1, (y0 + y1) / 2))


def obstruction_m8(lines):
    start = lines.index("  OBS")
    layer = lines.index("    LAYER M7 ;", start)
    rect = lines[first_rect(lines, layer, len(lines))]
    lines[layer:layer] = ["    LAYER M8 ;", rect]


# name, edit, reason the check must give, description
CASES = [
    ("pin_moved", pin_moved, "pin fch_ready lacks M5", "fch_ready one M5 track east"),
    ("pin_layer", pin_layer, "pin fch_ready lacks M5", "fch_ready on M6"),
    ("pin_direction", pin_direction, "pin fch_ready is OUTPUT, the DEF's INPUT", "fch_ready an output"),
    ("pin_renamed", pin_renamed, "pin hint_valid is missing", "hint_valid renamed"),
    ("strap_missing", strap_missing, "supply pin VDD lacks M7", "first VDD strap taken out"),
    ("strap_moved", strap_moved, "supply pin VSS lacks M7", "first VSS strap one M7 track west"),
    ("strap_narrow", strap_narrow, "supply pin VSS lacks M7", "first VSS strap 0.064 um narrower"),
    ("size_taller", size_taller, "is not the die of", "SIZE one row pair taller"),
    ("obstruction_open", obstruction_open, "obstruction on M4 leaves", "M4 obstruction over the south half only"),
    ("obstruction_m8", obstruction_m8, "obstruction on M8, above the block", "M8 closed as M7 is"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_cases.py LEF CASE_DIR")
    source = Path(sys.argv[1])
    cases = Path(sys.argv[2])
    lines = source.read_text().splitlines()
    table = []
    for name, edit, reason, description in CASES:
        damaged = list(lines)
        try:
            edit(damaged)
        except (CaseError, ValueError, StopIteration) as error:
            sys.exit(f"abstract cases: {name} not made from {source}: {error or 'line not found'}")
        if damaged == lines:
            sys.exit(f"abstract cases: {name} left {source} as it was")
        matcher = difflib.SequenceMatcher(None, lines, damaged, autojunk=False)
        changed = sum(max(i2 - i1, j2 - j1) for tag, i1, i2, j1, j2 in matcher.get_opcodes() if tag != "equal")
        folder = cases / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "kajaani_txp.lef").write_text("\n".join(damaged) + "\n")
        table.append(f"{name}\t{reason}\t{description}")
        print(f"made {name}: {description}, {changed} lines differ")
    (cases / "cases.txt").write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()

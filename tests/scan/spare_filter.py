#!/usr/bin/env python3
# ==============================================================================
# spare_filter.py
# Netlist or DEF copy without the spare cells
# ==============================================================================

# Spare flip-flops are scan flip-flops in no chain, with D, SI and SE tied so
# that a metal-only change can use them. The scan checks read a copy without
# any instance of the spare pattern, so that the spares are not taken for
# flip-flops that stitching missed.

import argparse
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_")
VERILOG_SPARE = re.compile(r"^\s*(\S+)\s+(spare_\S+)\s*\(")


class FilterError(Exception):
    pass


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

# An instance statement ends at the first semicolon after its name.
def filter_verilog(text):
    kept = []
    removed = {}
    inside = False
    for line in text.splitlines(keepends=True):
        match = VERILOG_SPARE.match(line)
        if match and not inside:
            inside = True
            removed[match.group(1)] = removed.get(match.group(1), 0) + 1
        if not inside:
            kept.append(line)
        elif ";" in line:
            inside = False
    if inside:
        raise FilterError("the netlist ends inside a spare instance")
    if not any(re.match(r"^\s*module\b", line) for line in kept):
        raise FilterError("the netlist holds no module")
    return "".join(kept), removed


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_section(text, name):
    match = re.search(rf"^({name}\s+)(\d+)(\s*;)(.*?)(^END {name}\b)", text, re.S | re.M)
    if not match:
        raise FilterError(f"the DEF has no {name} section")
    return match


# The spare instances leave COMPONENTS, their pins leave NETS, and a net
# left without pins (a spare tie net) goes with them.
def filter_def(text, leaves=SPARE_NAME.match):
    removed = {}
    match = def_section(text, "COMPONENTS")
    statements = match.group(4).split(";")[:-1]
    kept = []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise FilterError(f"unparsed COMPONENTS entry: {statement.strip()[:80]}")
        if leaves(words[1]):
            removed[words[2]] = removed.get(words[2], 0) + 1
        else:
            kept.append(statement)
    if len(statements) != int(match.group(2)):
        raise FilterError(f"COMPONENTS declares {match.group(2)} and holds {len(statements)}")
    body = "".join(statement + ";" for statement in kept) + "\n"
    text = text[:match.start()] + f"{match.group(1)}{len(kept)}{match.group(3)}{body}{match.group(5)}" \
        + text[match.end():]

    match = def_section(text, "NETS")
    statements = match.group(4).split(";")[:-1]
    if len(statements) != int(match.group(2)):
        raise FilterError(f"NETS declares {match.group(2)} and holds {len(statements)}")
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    kept = []
    for statement in statements:
        if not statement.strip().startswith("-"):
            raise FilterError(f"unparsed NETS entry: {statement.strip()[:80]}")
        head, plus, rest = statement.partition("+")
        head = connection.sub(lambda pin: "" if leaves(pin.group(1)) else pin.group(0), head)
        if "(" not in head:
            continue
        kept.append(head + plus + rest)
    body = "".join(statement + ";" for statement in kept) + "\n"
    text = text[:match.start()] + f"{match.group(1)}{len(kept)}{match.group(3)}{body}{match.group(5)}" \
        + text[match.end():]
    return text, removed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Copy a Verilog netlist or a DEF without its spare_* instances.")
    parser.add_argument("input", help="a .v netlist or a .def")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.input).read_text()
        if arguments.input.endswith(".def"):
            text, removed = filter_def(text)
        else:
            text, removed = filter_verilog(text)
        if not removed:
            raise FilterError("no spare_* instance found")
    except (OSError, FilterError) as error:
        print(f"SPARE FILTER FAIL: {arguments.input}: {error}")
        sys.exit(1)

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    counts = ", ".join(f"{count} {cell}" for cell, count in sorted(removed.items()))
    print(f"spare filter: {sum(removed.values())} spare_* instances left out of {arguments.output} ({counts})")


if __name__ == "__main__":
    main()

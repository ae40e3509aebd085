#!/usr/bin/env python3
# ==============================================================================
# ir_estimate.py
# Static IR drop with the macro powers scaled
# ==============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ["VDD", "VSS"]
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at ")
MACRO = re.compile(r"^fake(ram|regfile)")

# Largest difference allowed between the worst rail and the report's figure
TOLERANCE_PCT = 0.0005


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        checks = report["checks"]
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the checks of {path}: {error}")
    for name in ["power", "ir"]:
        if name not in checks:
            raise CheckError(f"{path} has no {name} check, so sign-off gave no figure to scale")
        if checks[name].get("status") != "pass":
            raise CheckError(f"the {name} check of {path} did not pass: {checks[name].get('status')}")
    for name in ["power_mw", "ir_drop_pct"]:
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path} lacks the figure {name}")

    drops = {}
    for item in checks["ir"].get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in RAILS:
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"unparsed drop of {rail}: {item.get('text')}")
        drops[rail] = (float(match.group(1)), float(match.group(2)), float(match.group(3)))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"the ir check of {path} gives no drop for {', '.join(missing)}")
    worst = max(drop for drop, _, _ in drops.values())
    if abs(worst - figures["ir_drop_pct"]) > TOLERANCE_PCT:
        raise CheckError(f"the worst rail gives {worst} %, the figure ir_drop_pct {figures['ir_drop_pct']} %")
    return figures["power_mw"], drops


def read_macros(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read the instance table: {error}")
    macros = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) is None:
            raise CheckError(f"{path} is empty")
        for row in reader:
            if len(row) < 2:
                raise CheckError(f"{path}: unparsed row {row}")
            if MACRO.match(row[1]):
                macros[row[0]] = row[1]
    if not macros:
        raise CheckError(f"{path} lists no macro")
    return macros


def read_stated(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"cannot read the macro power of {path}: {error}")


# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

def estimate(args):
    folder = Path(args.signoff)
    power_mw, drops = read_report(folder / "report.json")
    macros = read_macros(folder / "power" / "instances.tsv")
    stated = read_stated(args.limits)

    unstated = sorted({cell for cell in macros.values() if cell not in stated})
    if unstated:
        raise CheckError(f"no stated power in {args.limits} for {', '.join(unstated)}")
    stated_mw = sum(stated[cell] for cell in macros.values())

    # Sign-off gives the macros their stated power, which is the
    # specification's at 800 MHz. The drop is taken as proportional to the
    # block's power, so the stated part is scaled and the drop with it.
    added_mw = (args.scale - 1) * stated_mw
    factor = (power_mw + added_mw) / power_mw

    lines = [f"Estimate of static IR drop from {folder}", ""]
    lines.append(f"{'workload power in sign-off, mW':<44}{power_mw:>10.2f}")
    lines.append(f"{'stated macro power in it, mW':<44}{stated_mw:>10.2f}  ({len(macros)} macros)")
    lines.append(f"{'scale of the stated macro power':<44}{args.scale:>10.3f}")
    lines.append(f"{'workload power with it scaled, mW':<44}{power_mw + added_mw:>10.2f}")
    lines.append(f"{'factor on the drop':<44}{factor:>10.4f}")
    lines.append("")
    lines.append(f"{'rail':<6}{'signoff_pct':>12}{'signoff_mv':>12}{'estimate_pct':>14}{'estimate_mv':>13}"
                 f"{'limit_pct':>11}{'share':>8}{'left_pct':>10}")
    failures = []
    for rail in RAILS:
        drop, limit, millivolts = drops[rail]
        scaled = drop * factor
        share = scaled / limit
        lines.append(f"{rail:<6}{drop:>12.3f}{millivolts:>12.2f}{scaled:>14.3f}{millivolts * factor:>13.2f}"
                     f"{limit:>11.1f}{share:>8.0%}{limit - scaled:>10.2f}")
        if scaled > limit:
            failures.append(f"{rail} estimated at {scaled:.3f} %, above the limit of {limit} %")
    lines.append("")
    lines.append("The estimate columns are not a sign-off figure: they scale sign-off's own drop")
    lines.append("by the power that the scaled macros add, with the drop taken as proportional")
    lines.append("to the block's power.")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    worst = max(drop for drop, _, _ in drops.values()) * factor
    lines.append(f"IR ESTIMATE {'FAIL' if failures else 'DONE'} {worst:.3f} % worst rail, estimated")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Static IR drop with the macro powers scaled")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with the power and ir checks")
    parser.add_argument("--limits", required=True, help="sign-off limits with the stated macro power")
    parser.add_argument("--scale", type=float, required=True, help="factor on the stated macro power")
    args = parser.parse_args()
    try:
        status = estimate(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("IR ESTIMATE FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()

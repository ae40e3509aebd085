#!/usr/bin/env python3
# ==============================================================================
# run.py
# Damaged spare lists that the 1.6 spare check must reject
# ==============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "spare_check_1_6.py"
sys.path.insert(0, str(ROOT / "scripts"))
import spare_check_1_6 as check  # noqa: E402

HEADER = "instance,cell,group,x_um,y_um,orientation"


def write_list(path, spares):
    lines = [HEADER] + [f"{name},{spare['cell']},{spare['group']},{spare['x']:.3f},{spare['y']:.3f},{spare['orient']}"
                        for name, spare in sorted(spares.items())]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Damaged spare lists of 1.6")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("spare_list", metavar="LIST")
    parser.add_argument("--used", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        reference = check.base.read_list(args.reference)
        listed = check.read_listed(args.spare_list)
        used = check.read_used(args.used)
    except (check.CheckError, check.base.CheckError) as error:
        print(f"could not run: {error}")
        return 2
    if not used or not listed:
        print("could not run: no used spare or no listed spare to damage")
        return 2

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    used_name = sorted(used)[0]
    free_name = sorted(listed)[0]

    # Damaged lists
    cases = []
    still_listed = dict(listed)
    still_listed[used_name] = {key: reference[used_name][key] for key in ("cell", "group", "x", "y", "orient")}
    cases.append(("still_listed", f"{used_name} listed again", still_listed, args.used,
                  f"{used_name} is named as used and is still listed"))

    dropped = {name: spare for name, spare in listed.items() if name != free_name}
    cases.append(("dropped", f"{free_name} left out", dropped, args.used,
                  f"{free_name} is neither listed nor named as used"))

    moved = dict(listed)
    moved[free_name] = dict(listed[free_name], x=listed[free_name]["x"] + 1.0)
    cases.append(("moved", f"{free_name} 1 um east", moved, args.used, f"{free_name} is listed as"))

    # A spare named as used that the change never wired
    unwired_used = work / "unwired_used.csv"
    unwired_used.write_text("instance\n" + "".join(f"{name}\n" for name in sorted(used) + [free_name]))
    cases.append(("unwired", f"{free_name} named as used, still tied", dropped, str(unwired_used),
                  f"used spare {free_name} drives nothing"))

    failed = 0
    for name, description, spares, used_list, message in cases:
        damaged = work / f"{name}.csv"
        write_list(damaged, spares)
        result = subprocess.run([sys.executable, str(CHECK), args.def_file, str(damaged), "--used", used_list,
                                 "--reference", args.reference], capture_output=True, text=True)
        log = work / f"{name}.log"
        log.write_text(result.stdout + result.stderr)
        verdict = next((line for line in result.stdout.splitlines() if line.startswith("SPARE CHECK ")), "")
        if result.returncode == 1 and verdict.startswith("SPARE CHECK FAIL") and message in result.stdout:
            print(f"rejected as expected: {name}, {description} ({message})")
        else:
            failed += 1
            print(f"not rejected: {name}, {description} (log {log})")
    print(f"{len(cases) - failed} of {len(cases)} damaged lists rejected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

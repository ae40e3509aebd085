#!/usr/bin/env python3
# ==============================================================================
# trial_configs.py
# Design files and sign-off configurations of the bench trials
# ==============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", default="build/grade/src")
parser.add_argument("--out", default="build/grade/trials")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Trials
# ------------------------------------------------------------------------------

# The RTL of the grade is that of 1.1, so the trial at 1.25 ns takes the
# netlists of 1.1 and the others those of the grade.
TRIALS = [
    # folder  period  design              configuration                    name
    ("0_9",   0.9,    "grade/design.json", "signoff/kajaani_txp_1_3.toml", "kajaani_txp_1_3_trial_0_9"),
    ("1_0",   1.0,    "grade/design.json", "signoff/kajaani_txp_1_3.toml", "kajaani_txp_1_3_trial_1_0"),
    ("1_1",   1.1,    "grade/design.json", "signoff/kajaani_txp_1_3.toml", "kajaani_txp_1_3_trial_1_1"),
    ("1_25",  1.25,   "eco/design.json",   "signoff/kajaani_txp_1_1.toml", "kajaani_txp_1_1_trial_1_25"),
]
CHANGE_SOURCE = "build/eco/src/"


def moved(paths, kind):
    result = []
    for path in paths:
        if path.startswith(CHANGE_SOURCE):
            path = os.path.join(args.source, path[len(CHANGE_SOURCE):])
        elif kind == "files":
            sys.exit(f"trial_configs: RTL file {path} is not in {CHANGE_SOURCE}")
        result.append(path)
    return result


def keyed_line(text, key, value, origin):
    pattern = re.compile(rf"^{key}\s*=.*$", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"trial_configs: {origin} has no single top-level '{key}' line")
    return pattern.sub(f'{key:<7} = "{value}"', text)


for folder, period, design_path, config_path, name in TRIALS:
    work = os.path.join(args.out, folder)
    os.makedirs(work, exist_ok=True)

    # Design file
    design = json.load(open(design_path))
    design["files"] = moved(design["files"], "files")
    design["bench"]["files"] = moved(design["bench"]["files"], "bench")
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"trial_configs: {design_path} has no single clk_core entry")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    trial_design = os.path.join(work, "design.json")
    with open(trial_design, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")

    # Sign-off configuration
    text = open(config_path).read()
    text = keyed_line(text, "name", name, config_path)
    text = keyed_line(text, "design", trial_design, config_path)
    with open(os.path.join(work, "signoff.toml"), "w") as output:
        output.write(f"# Written by tests/bench_1_3/trial_configs.py from {config_path}\n\n")
        output.write(text)

    print(f"{name:<28} clk_core {period:.3f} ns  {work}")

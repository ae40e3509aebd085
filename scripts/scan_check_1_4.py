#!/usr/bin/env python3
# ==============================================================================
# scan_check_1_4.py
# Scan shift simulation of a 1.4 netlist
# ==============================================================================

# The released scan check takes the macro models from sim/ alone, which holds
# no model of the wide index macro. It runs here unchanged, with its model
# lookup extended to wide/sim.

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WIDE_MODELS = ROOT / "wide" / "sim"

sys.path.insert(0, str(ROOT / "tests" / "scan"))
import scan_check  # noqa: E402

released_model = scan_check.macro_model


def macro_model(cell):
    path = released_model(cell)
    if path is not None:
        return path
    path = WIDE_MODELS / f"{cell}.v"
    if path.is_file() and re.search(rf"^\s*module\s+{re.escape(cell)}\b", path.read_text(), re.M):
        return path
    return None


scan_check.macro_model = macro_model

if __name__ == "__main__":
    scan_check.main()

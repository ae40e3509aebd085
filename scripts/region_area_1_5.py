#!/usr/bin/env python3
# ==============================================================================
# region_area_1_5.py
# Placed cell area in each region of the 1.5 drawing
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Regions of specification section 17.2 (x0, y0, x1, y1 in um)
REGIONS = [
    ("south band",          2.160,   2.160, 138.456,  11.770),
    ("host strip",          2.160,  11.770,  23.220,  99.770),
    ("lane channel",       56.470,  11.770,  82.458,  99.770),
    ("northwest region",    2.160,  99.770,  40.392, 145.800),
    ("strip over u_pend_act", 57.112, 99.770, 81.864, 145.800),
    ("northeast region",   98.584,  99.770, 138.456, 145.800),
]
HALO = 2.0


def fail(message):
    print(f"REGION AREA FAIL: {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description="Placed cell area by region of the 1.5 drawing")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = Path(args.def_file).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        fail(f"{args.def_file} has no units or components")
    scale = float(units.group(1))

    macros = []
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        match = pattern.match(entry)
        if not match:
            fail(f"unparsed component: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        if master.startswith("fakeram"):
            macros.append(box)
        elif master.startswith(("FILLER", "DECAP")):
            continue
        else:
            cells.append((box, width * height))

    print(f"{'region':24s} {'box (um)':34s} {'free um2':>9s} {'cells um2':>10s} {'density':>8s}")
    total_free = total_cells = 0.0
    for name, x0, y0, x1, y1 in REGIONS:
        region = (x0, y0, x1, y1)
        free = (x1 - x0) * (y1 - y0)
        for m in macros:
            free -= overlap(region, (m[0] - HALO, m[1] - HALO, m[2] + HALO, m[3] + HALO))
        area = sum(a for box, a in cells
                   if x0 <= (box[0] + box[2]) / 2 < x1 and y0 <= (box[1] + box[3]) / 2 < y1)
        total_free += free
        total_cells += area
        print(f"{name:24s} ({x0:7.3f},{y0:7.3f})-({x1:7.3f},{y1:7.3f}) {free:9.1f} {area:10.1f} {area / free:8.1%}")
    everything = sum(a for box, a in cells)
    print(f"{'all regions':24s} {'':34s} {total_free:9.1f} {total_cells:10.1f} {total_cells / total_free:8.1%}")
    print(f"cells outside the regions: {everything - total_cells:.1f} um2 of {everything:.1f} um2")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# def_outline_1_5.py
# Die outline of a 1.5 DEF as KLayout reads it
# ==============================================================================
"""Reads a DEF with KLayout and fails unless its die outline is the rectangle
of the given width and height at the origin, with no routing blockage."""

import os
import sys

import klayout.db as db

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
MACRO_LEFS = ["lef/%s.lef" % name for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64",
                                              "fakeram7_256x256")]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: def_outline_1_5.py DEF WIDTH_UM HEIGHT_UM")
    try:
        width, height = float(sys.argv[2]), float(sys.argv[3])
    except ValueError:
        sys.exit("def outline: FAIL, width %s or height %s is not a number" % tuple(sys.argv[2:]))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # LEF files beside the DEF are not read, because the abstract of the
    # block itself lies there.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(platform, name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_labels = False
    config.produce_blockages = True

    layout = db.Layout()
    layout.read(sys.argv[1], options)
    top = layout.top_cell()

    outline = db.Region()
    blocked = db.Region()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name == "OUTLINE":
            outline.insert(top.shapes(index))
        elif name.startswith("M") and name.endswith(".BLK"):
            blocked.insert(top.shapes(index))
    outline.merge()
    blocked.merge()

    if outline.is_empty():
        sys.exit("def outline: FAIL, no outline read")
    points = [str(point) for polygon in outline.each() for point in polygon.each_point_hull()]
    print("def outline: %s" % " ".join(points))
    expected = db.Region(db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)))
    if not (outline ^ expected).is_empty():
        sys.exit("def outline: FAIL, the outline is not the rectangle of %.3f x %.3f um" % (width, height))
    if not blocked.is_empty():
        sys.exit("def outline: FAIL, routing blockage over %s" % blocked.bbox())
    print("def outline: PASS, %.3f x %.3f um" % (width, height))


if __name__ == "__main__":
    main()

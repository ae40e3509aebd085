#!/usr/bin/env python3
# ==============================================================================
# def_outline.py
# Die outline of a 1.4 DEF as KLayout reads it
# ==============================================================================
"""Reads a DEF with KLayout and fails unless its die outline is the bounding
box less the routing blockages, that is the L that leaves the notch free."""

import os
import sys

import klayout.db as db

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
MACRO_LEFS = ["lef/%s.lef" % name for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64",
                                              "fakeram7_256x256")]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: def_outline.py DEF")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Wires and vias are not needed here. LEF files beside the DEF are
    # not read, because the abstract of the block itself lies there.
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
    notch = db.Region()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name == "OUTLINE":
            outline.insert(top.shapes(index))
        elif name.startswith("M") and name.endswith(".BLK"):
            notch.insert(top.shapes(index))
    outline.merge()
    notch.merge()

    if outline.is_empty() or notch.is_empty():
        sys.exit("def outline: FAIL, no outline or no routing blockage read")
    expected = db.Region(outline.bbox()) - notch
    points = [str(point) for polygon in outline.each() for point in polygon.each_point_hull()]
    print("def outline: %s" % " ".join(points))
    if not (outline ^ expected).is_empty():
        sys.exit("def outline: FAIL, the outline is not the box less the notch")
    print("def outline: PASS")


if __name__ == "__main__":
    main()

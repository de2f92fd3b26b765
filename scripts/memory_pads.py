#!/usr/bin/env python3
"""Check that every M4 shape that a block's GDS draws over its memories lies on a memory pin.

The memories have no layout of their own, so the block's GDS holds only the metal that lands on
them: the grid's vias onto their M4 supply pins and the wires onto their signal pins. Each such
shape is held to the M4 pin shapes of the memory's LEF, placed as the DEF places the memory.
"""

import argparse
import os
import re
import sys

import klayout.db as db

M4 = (40, 0)
ORIENTATIONS = ("N", "FN", "S", "FS")


def fail(message):
    sys.exit(f"memory_pads: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def memories(def_path, pattern):
    text = read_text(def_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    scale = int(units.group(1))
    found = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if re.fullmatch(pattern, master):
            if orient not in ORIENTATIONS:
                fail(f"{name} is placed {orient}, which this check does not read")
            found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def pins(lef_path):
    text = read_text(lef_path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{lef_path} has no SIZE")
    rects = []
    for body in re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                rects.append(tuple(float(value) for value in words[1:5]))
    if not rects:
        fail(f"{lef_path} has no M4 pin shape")
    return float(size.group(1)), float(size.group(2)), rects


def placed(rect, width, height, x, y, orient):
    x0, y0, x1, y1 = rect
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return db.DBox(x + x0, y + y0, x + x1, y + y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the block's placed memories")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the memories' LEF, one file a master")
    parser.add_argument("--masters", default="fakeram.*", help="memory masters, as a regular expression")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.top_cell()
    layer = layout.find_layer(*M4)
    if layer is None:
        fail(f"{args.gds} has no M4 shape")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()

    found = memories(args.def_path, args.masters)
    if not found:
        fail(f"{args.def_path} places no memory of {args.masters}")
    views = {}
    shapes = 0
    misses = []
    for name, master, x, y, orient in found:
        if master not in views:
            views[master] = pins(os.path.join(args.lef_dir, f"{master}.lef"))
        width, height, rects = views[master]
        outline = db.Region(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
        pin_region = db.Region()
        for rect in rects:
            pin_region.insert(placed(rect, width, height, x, y, orient).to_itype(layout.dbu))
        over = metal & outline
        shapes += over.count()
        for polygon in (over - pin_region).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            misses.append(f"{name}: M4 off its pins at ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})")

    for miss in misses[:20]:
        print(f"memory_pads: {miss}")
    if misses:
        fail(f"{len(misses)} M4 shapes over {len(found)} memories lie off the memories' pins")
    print(f"memory_pads: {shapes} M4 shapes over {len(found)} memories, every one on a memory pin")


if __name__ == "__main__":
    main()

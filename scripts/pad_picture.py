#!/usr/bin/env python3
"""Draw the M4, V4 and M5 of a block's GDS in a window, with the M4 pins of the memories that its
DEF places, which the GDS does not hold, as outlines."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

import memory_pads

LAYERS = {"M5": ((50, 0), "#e04040", 1), "M4": ((40, 0), "#2080ff", 0), "V4": ((45, 0), "#ffffff", 0)}
PIN = (40, 99)


def memory_pins(def_path, lef_dir, box):
    shapes = []
    for _, master, x, y, orient in memory_pads.memories(def_path, "fakeram.*"):
        width, height, rects = memory_pads.pins(os.path.join(lef_dir, f"{master}.lef"))
        for rect in rects:
            pin = memory_pads.placed(rect, width, height, x, y, orient)
            if pin.overlaps(box):
                shapes.append(pin & box)
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    box = db.DBox(*args.box)
    source = db.Layout()
    source.read(args.gds)
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("window")
    for name, (number, _, _) in LAYERS.items():
        index = source.find_layer(*number)
        if index is not None:
            region = db.Region(source.top_cell().begin_shapes_rec_overlapping(index, box.to_itype(source.dbu)))
            cell.shapes(layout.layer(*number)).insert(region & db.Region(box.to_itype(source.dbu)))
    pins = layout.layer(*PIN)
    for pin in memory_pins(args.def_path, args.lef_dir, box):
        cell.shapes(pins).insert(pin)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (number, color, pattern) in list(LAYERS.items()) + [("pin", (PIN, "#ffff00", 1))]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number[0]}/{number[1]}@1"
        properties.fill_color = properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 2
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"pad_picture: {args.out}")


if __name__ == "__main__":
    main()

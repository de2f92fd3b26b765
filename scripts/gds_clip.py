#!/usr/bin/env python3
"""Write one window of a GDS, flattened, as a GDS of its own, for a deck run on a small cut."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = db.DBox(*args.box).to_itype(layout.dbu)
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        if not region.is_empty():
            cell.shapes(clip.layer(info)).insert(region)
    clip.write(args.out)
    print(f"gds_clip: {args.out} holds ({' '.join(f'{v:g}' for v in args.box)}) of {args.gds}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Give the via cells of a block's GDS the block's own prefix, in place.

The router names a generated via by its layers, cut rows and columns and pitches, not by its
enclosures, so a block and its parent can hold vias of one name and different metal. Merged into
the parent's GDS, cells of one name become one cell, and the parent's vias take the block's metal.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"gds_prefix_vias: cannot read {args.gds}: {error}")
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name.upper().startswith("VIA") and not cell.name.startswith(args.prefix):
            cell.name = args.prefix + cell.name
            renamed += 1
    if not renamed:
        sys.exit(f"gds_prefix_vias: {args.gds} holds no via cell to rename")
    layout.write(args.gds)
    print(f"gds_prefix_vias: {renamed} via cells of {args.gds} now start with {args.prefix}")


if __name__ == "__main__":
    main()

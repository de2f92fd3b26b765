#!/usr/bin/env python3
"""Feed points of the lane's supply nets where the strip feeds it: the V5 cuts of each stack that drops
from the strip's M8 straps onto the lane's M5 straps, in the lane's own coordinates."""

import argparse
import os
import re
import sys

from bumps import NETS, numbers, read_make, strap_centres, strap_rule

HERE = os.path.dirname(os.path.abspath(__file__))


def setting(config, name, path):
    if name not in config:
        sys.exit(f"lane_feeds: {path} sets no {name}")
    return config[name]


def stack_rule(connects, master):
    """Cut pitch and rows of the stacks from the strip's mesh down to the lane's pins."""
    match = re.search(r"\{" + re.escape(master) + r"\s+\{M5 M8 ([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}", connects)
    if not match:
        sys.exit(f"lane_feeds: PDN_MACRO_CONNECTS has no M5 to M8 entry for {master}")
    pitch = re.search(r"-cut_pitch \{?([0-9.]+)", match.group(1))
    rows = re.search(r"-max_rows ([0-9]+)", match.group(1))
    if not pitch or not rows:
        sys.exit(f"lane_feeds: the {master} entry of PDN_MACRO_CONNECTS gives no -cut_pitch and -max_rows")
    return float(pitch.group(1)), int(rows.group(1))


def feed_points(lane, top, top_path, lane_path):
    lane_core = numbers(setting(lane, "CORE_AREA", lane_path), "CORE_AREA", 4)
    lane_die = numbers(setting(lane, "DIE_AREA", lane_path), "DIE_AREA", 4)
    top_core = numbers(setting(top, "CORE_AREA", top_path), "CORE_AREA", 4)
    row_y = float(setting(top, "LANE_ROW_Y", top_path))

    # the lane's M5 straps, upright over its core, and the strip's M8 straps, across the strip
    columns = strap_centres(strap_rule(setting(lane, "PDN_STRAPS", lane_path), "M5"), lane_core[0], lane_core[2])
    rows = strap_centres(strap_rule(setting(top, "PDN_STRAPS", top_path), "M8"), top_core[1], top_core[3])
    cut_pitch, cut_rows = stack_rule(setting(top, "PDN_MACRO_CONNECTS", top_path), "crs_lane")
    half = (cut_rows - 1) * cut_pitch / 2

    # a mirrored copy flips x alone, so every copy takes its stacks on the same rows
    low, high = lane_core[1], lane_core[3]
    if row_y < top_core[1] or row_y + lane_die[3] - lane_die[1] > top_core[3]:
        sys.exit(f"lane_feeds: a lane at y = {row_y} does not fit the strip's core")
    points = {net: [] for net in NETS}
    stacks = {net: [] for net in NETS}
    for net in NETS:
        for centre in rows[net]:
            y = centre - row_y
            if y - half < low or y + half > high:
                continue
            stacks[net].append(round(y, 4))
            for x in columns[net]:
                points[net].extend((x, round(y - half + cut * cut_pitch, 4)) for cut in range(cut_rows))
        if not points[net]:
            sys.exit(f"lane_feeds: no {net} strap of the strip crosses the lane")
    return points, columns, stacks, cut_rows * cut_pitch / 2


def cut_lef(path, columns, stacks, half):
    """The abstract's M5 supply pins cut to the stacks' landing areas, a cut pitch high per row of cuts."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lane_feeds: cannot read {path}: {error.strerror}")
    counts = {}

    def pin(match):
        net = match.group(1)
        layer = None
        lines = []
        for line in match.group(0).split("\n"):
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not rect or layer != "M5":
                lines.append(line)
                continue
            x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
            if not any(abs((x0 + x1) / 2 - x) < 1e-3 for x in columns[net]):
                sys.exit(f"lane_feeds: {path} has a {net} pin on M5 at x = {(x0 + x1) / 2:.3f}, where the lane's "
                         f"configuration puts no strap")
            for y in stacks[net]:
                if y - half >= y0 - 1e-6 and y + half <= y1 + 1e-6:
                    lines.append(f"{rect.group(1)}RECT  {x0:.3f} {y - half:.3f} {x1:.3f} {y + half:.3f} ;")
                    counts[net] = counts.get(net, 0) + 1
        return "\n".join(lines)

    text = re.sub(r"PIN (VDD|VSS)\n.*?END \1", pin, text, flags=re.S)
    for net in NETS:
        if not counts.get(net):
            sys.exit(f"lane_feeds: {path} has no {net} pin on M5 under the strip's stacks")
        print(f"lane_feeds: {path}: {counts[net]} {net} pin shapes at the stacks' landing areas", file=sys.stderr)
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-config", default=os.path.join(HERE, "..", "flow", "crs_lane", "config.mk"))
    parser.add_argument("--top-config", default=os.path.join(HERE, "..", "flow", "crs_top", "config.mk"))
    parser.add_argument("--check", metavar="TOML", help="fail unless TOML holds exactly these feed points")
    parser.add_argument("--cut-lef", metavar="LEF", help="cut the M5 supply pins of the lane's abstract LEF, in place, "
                        "to the stacks' landing areas")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    lane = read_make(args.lane_config)
    top = read_make(args.top_config)
    points, columns, stacks, half = feed_points(lane, top, args.top_config, args.lane_config)
    if args.cut_lef:
        cut_lef(args.cut_lef, columns, stacks, half)
        return

    lines = ["# written by scripts/lane_feeds.py: the V5 cuts of each stack from the strip's M8 straps to the lane's "
             f"M5 straps, for a lane whose south edge stands at y = {top['LANE_ROW_Y']} um in the strip",
             "[power]"]
    for net in NETS:
        entries = [f'["M5", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
    text = "\n".join(lines) + "\n"
    for net in NETS:
        print(f"lane_feeds: {net} {len(stacks[net]) * len(columns[net])} stacks on {len(columns[net])} straps, "
              f"{len(points[net])} feed points", file=sys.stderr)

    if args.check:
        try:
            held = open(args.check).read()
        except OSError as error:
            sys.exit(f"lane_feeds: cannot read {args.check}: {error.strerror}")
        if text not in held:
            sys.exit(f"lane_feeds: the feed points in {args.check} differ from those of the flow's configurations; "
                     f"write them again with python3 scripts/lane_feeds.py")
        print(f"lane_feeds: {args.check} holds the feed points of the flow's configurations", file=sys.stderr)
    elif args.output:
        open(args.output, "w").write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Feed points of the strip's supply nets: the M9 straps under each bump of the bump array, along the pad."""

import argparse
import os
import re
import sys

NETS = ("VDD", "VSS")


def read_make(path):
    if not os.path.isfile(path):
        sys.exit(f"bumps: no flow configuration {path}")
    values = {}
    for line in open(path).read().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def strap_rule(straps, layer):
    for entry in re.findall(r"\{([^{}]*)\}", straps):
        words = entry.split()
        if words and words[0] == layer:
            if len(words) < 5:
                sys.exit(f"bumps: the {layer} entry of PDN_STRAPS has no width, spacing, pitch and offset: {{{entry}}}")
            return tuple(float(word) for word in words[1:5])
    sys.exit(f"bumps: PDN_STRAPS has no {layer} entry")


def numbers(text, name, count):
    values = [float(word) for word in text.split()]
    if len(values) != count:
        sys.exit(f"bumps: {name} needs {count} numbers, got '{text}'")
    return values


def strap_centres(rule, core_low, core_high):
    """Centres of each net's straps; the grid starts with ground, and pdngen keeps whole straps in the core."""
    width, spacing, pitch, offset = rule
    centres = {net: [] for net in NETS}
    for step in range(int((core_high - core_low) / pitch) + 2):
        ground = core_low + offset + step * pitch
        for net, centre in (("VSS", ground), ("VDD", ground + width + spacing)):
            if centre - width / 2 >= core_low and centre + width / 2 <= core_high:
                centres[net].append(round(centre, 4))
    return centres


def bump_array(width, height, pitch, pad):
    """Each rail's bumps on a square pitch, the rails alternating along x in common rows, centred on the die."""
    columns = int((width - pad) / (pitch / 2)) + 1
    rows = int((height - pad) / pitch) + 1
    x_margin = (width - (columns - 1) * pitch / 2) / 2
    y_margin = (height - (rows - 1) * pitch) / 2
    bumps = {net: [] for net in NETS}
    for column in range(columns):
        for row in range(rows):
            bumps[NETS[column % 2]].append((x_margin + column * pitch / 2, y_margin + row * pitch))
    return bumps


def feed_points(bumps, centres, pad, strap_width):
    """A point every strap width along each strap under the pad, so that the squares tile its overlap."""
    steps = max(1, int(pad / strap_width))
    points = {net: [] for net in NETS}
    for net in NETS:
        for x, y in bumps[net]:
            under = [centre for centre in centres[net] if abs(centre - x) <= pad / 2]
            if not under:
                sys.exit(f"bumps: no {net} strap lies under the bump at ({x:.3f}, {y:.3f}); the M9 pitch is too coarse for a {pad} um pad")
            low = y - (steps - 1) * strap_width / 2
            points[net].extend((centre, round(low + step * strap_width, 3)) for centre in under for step in range(steps))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "crs_top", "config.mk"))
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die outline in um; default the config's DIE_AREA")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of one rail's bumps in um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump's pad in um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--format", choices=("toml", "vsrc"), default="toml")
    parser.add_argument("--net", choices=NETS, help="the one net of a vsrc file")
    parser.add_argument("--volts", type=float, default=0.63, help="supply of a VDD vsrc file")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    # outline and straps
    config = read_make(args.config)
    for name in ("PDN_STRAPS", "DIE_AREA", "CORE_AREA"):
        if name not in config:
            sys.exit(f"bumps: {args.config} sets no {name}")
    die = numbers(config["DIE_AREA"], "DIE_AREA", 4)
    core = numbers(config["CORE_AREA"], "CORE_AREA", 4)
    width, height = args.die if args.die else (die[2] - die[0], die[3] - die[1])
    core_low, core_high = core[0] - die[0], width - (die[2] - core[2])
    rule = strap_rule(config["PDN_STRAPS"], args.layer)
    centres = strap_centres(rule, core_low, core_high)

    # bumps and the straps under them
    bumps = bump_array(width, height, args.pitch, args.pad)
    points = feed_points(bumps, centres, args.pad, rule[0])

    if args.format == "vsrc":
        if not args.net:
            sys.exit("bumps: a vsrc file is written for one net; give --net")
        volts = args.volts if args.net == "VDD" else 0.0
        text = "".join(f"{x:.3f}, {y:.3f}, 0.1, {volts}\n" for x, y in points[args.net])
    else:
        lines = [f"# written by scripts/bumps.py for a die of {width:g} x {height:g} um: "
                 f"each rail's bumps at {args.pitch:g} um, {args.pad:g} um pads, feed points along the {args.layer} straps under each",
                 "[power]"]
        for net in NETS:
            entries = [f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
            rows = [", ".join(entries[start:start + 4]) for start in range(0, len(entries), 4)]
            lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
        text = "\n".join(lines) + "\n"

    if args.output:
        open(args.output, "w").write(text)
    else:
        sys.stdout.write(text)
    for net in NETS:
        print(f"bumps: {net} {len(bumps[net])} bumps, {len(points[net])} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Long nets whose global-route capacitance misses extraction, split net by net by cause."""

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
from parasitics import DefReader, Report, fail, median, open_text, plain_name, read_spef, run  # noqa: E402
from rc_correlation import read_estimates, read_lengths  # noqa: E402

CAUSES = ("few neighbours", "many neighbours", "detour", "layer change", "vias", "estimate length", "clock")


class ShapeReader(DefReader):
    """Routed DEF that also keeps each wire, by layer and track, for the neighbour search."""

    def __init__(self, path):
        super().__init__(path)
        self.wires = {}

    def segment(self, net, layer, start, end):
        (x0, y0), (x1, y1) = start, end
        if y0 == y1 and x0 != x1:
            key, low, high = (layer, "y", round(y0)), round(min(x0, x1)), round(max(x0, x1))
        elif x0 == x1 and y0 != y1:
            key, low, high = (layer, "x", round(x0)), round(min(y0, y1)), round(max(y0, y1))
        else:
            return
        self.wires.setdefault(key, []).append((low, high, net.name))


def read_guides(path):
    """Boxes of each net's route guide by layer, in DEF units."""
    guides = {}
    name = None
    boxes = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["("]:
                if name is None or boxes is not None:
                    fail(f"unparsed guide line at {path}:{number}")
                boxes = guides.setdefault(name, {})
            elif words == [")"]:
                if boxes is None:
                    fail(f"unparsed guide line at {path}:{number}")
                name = boxes = None
            elif boxes is None and len(words) == 1:
                name = plain_name(words[0])
            elif boxes is not None and len(words) == 5:
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    fail(f"unparsed guide line at {path}:{number}")
                boxes.setdefault(words[4], []).append((x0, y0, x1, y1))
            else:
                fail(f"unparsed guide line at {path}:{number}")
    if name is not None or boxes is not None:
        fail(f"{path} ends inside the guide of {name}")
    if not guides:
        fail(f"{path} holds no guide")
    return guides


def read_layer_caps(paths):
    """Capacitance per um of each routing layer; a later file wins."""
    caps = {}
    for path in paths:
        with open_text(path) as lines:
            for line in lines:
                if not re.match(r"\s*set_layer_rc\s.*-layer\s", line):
                    continue
                layer = re.search(r"-layer\s+(\S+)", line)
                value = re.search(r"-capacitance\s+(\S+)", line)
                if not layer or not value:
                    continue
                try:
                    caps[layer.group(1)] = float(value.group(1))
                except ValueError:
                    fail(f"unparsed capacitance in {path}: {line.strip()}")
    if not caps:
        fail(f"no set_layer_rc -layer with a capacitance in {' '.join(paths)}")
    return caps


def covered(intervals, low, high):
    """Length of low..high that a sorted list of intervals covers."""
    total = 0
    reach = low
    for start, end in intervals:
        if end <= reach:
            continue
        if start >= high:
            break
        start = max(start, reach)
        end = min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def neighbour_shares(reader, names):
    """Share of each net's wire along which another net runs on a next track, on either side."""
    tracks = {}
    for (layer, axis, place), wires in reader.wires.items():
        wires.sort()
        longest = max(high - low for low, high, name in wires)
        tracks.setdefault((layer, axis), {})[place] = ([low for low, high, name in wires], wires, longest)
    lengths = {name: 0 for name in names}
    shared = {name: 0 for name in names}
    for (layer, axis), track in tracks.items():
        if layer not in reader.track_steps:
            fail(f"layer {layer} has wires but no TRACKS in the DEF")
        window = int(1.5 * reader.track_steps[layer])
        places = sorted(track)
        for place, (_, wires, _) in track.items():
            sides = []
            for direction in (-1, 1):
                low, high = sorted((place + direction, place + direction * window))
                sides.append([track[other] for other in places[bisect.bisect_left(places, low):
                                                                  bisect.bisect_right(places, high)]])
            for low, high, name in wires:
                if name not in lengths:
                    continue
                lengths[name] += 2 * (high - low)
                for side in sides:
                    others = []
                    for other_starts, other_wires, other_longest in side:
                        index = bisect.bisect_left(other_starts, high) - 1
                        while index >= 0 and other_starts[index] > low - other_longest:
                            start, end, owner = other_wires[index]
                            if owner != name and end > low:
                                others.append((start, end))
                            index -= 1
                    shared[name] += covered(sorted(others), low, high)
    return {name: shared[name] / lengths[name] if lengths[name] else 0.0 for name in names}


def off_guide_share(reader, guides, names):
    """Share of each net's wire that lies outside its guide boxes on the wire's layer."""
    lengths = {name: 0 for name in names}
    outside = {name: 0 for name in names}
    for (layer, axis, place), wires in reader.wires.items():
        for low, high, name in wires:
            if name not in lengths:
                continue
            inside = []
            for x0, y0, x1, y1 in guides.get(name, {}).get(layer, ()):
                if axis == "y" and y0 <= place <= y1:
                    inside.append((x0, x1))
                elif axis == "x" and x0 <= place <= x1:
                    inside.append((y0, y1))
            lengths[name] += high - low
            outside[name] += high - low - covered(sorted(inside), low, high)
    return {name: outside[name] / lengths[name] if lengths[name] else 0.0 for name in names}


def via_capacitance(rows):
    """Capacitance of one via, fitted with a factor on the priced wire over the long nets: the
    least relative squares of extracted = factor * priced + via * vias."""
    sums = [[0.0, 0.0], [0.0, 0.0]]
    targets = [0.0, 0.0]
    for row in rows:
        columns = (row["routed_price"] / row["extracted"], row["routed_vias"] / row["extracted"])
        for i in range(2):
            targets[i] += columns[i]
            for j in range(2):
                sums[i][j] += columns[i] * columns[j]
    determinant = sums[0][0] * sums[1][1] - sums[0][1] * sums[1][0]
    if determinant <= 0:
        return 0.0
    via = (sums[0][0] * targets[1] - sums[1][0] * targets[0]) / determinant
    return max(via, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimates", required=True,
                        help="net, estimated wire capacitance (fF) and signal type, a line each")
    parser.add_argument("--lengths", required=True, help="global-route wire length file, by layer")
    parser.add_argument("--guide", required=True, help="route guides written by global routing")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed layout")
    parser.add_argument("--rc", nargs="+", required=True, help="Tcl files whose set_layer_rc values price each layer")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, for the blocks among the components")
    parser.add_argument("--long", type=float, default=20.0, help="global-route length (um) from which a net is long")
    parser.add_argument("--band", type=float, default=20.0, help="error (%%) beyond which a long net misses")
    parser.add_argument("--min-count", type=int, default=100, help="fewest long nets to split")
    parser.add_argument("--list", help="writes each miss with its terms here")
    args = parser.parse_args()

    estimates = read_estimates(args.estimates)
    guide_lengths = read_lengths(args.lengths)
    guides = read_guides(args.guide)
    layer_caps = read_layer_caps(args.rc)
    extracted = read_spef(args.spef)
    try:
        macros = layout.read_lefs(args.lef)[0]
        design = layout.read_def(args.def_file)
        blocks = {component["name"] for component in design["components"]
                  if layout.is_block(component, macros)}
    except layout.Unmeasurable as error:
        fail(str(error))
    reader = ShapeReader(args.def_file)
    routed = reader.read()

    # long nets
    # a long net must be on every side; one that is missing points at files of different runs
    rows = []
    for name in sorted(guide_lengths):
        length = sum(guide_lengths[name].values())
        if length <= args.long:
            continue
        for label, table in (("estimates", estimates), ("extraction", extracted), ("routed layout", routed),
                             ("route guides", guides)):
            if name not in table:
                fail(f"long net {name} is not in the {label}")
        estimate, kind = estimates[name]
        net = extracted[name]
        wire = routed[name]
        if net.capacitance <= 0 or estimate <= 0 or wire.total <= 0:
            fail(f"long net {name} has no wire on one side")
        for layer in set(guide_lengths[name]) | set(wire.length):
            if layer not in layer_caps:
                fail(f"layer {layer} of net {name} has no capacitance in {' '.join(args.rc)}")
        guide_price = sum(layer_caps[layer] * value for layer, value in guide_lengths[name].items())
        routed_price = sum(layer_caps[layer] * value for layer, value in wire.length.items())
        rows.append({
            "name": name, "clock": kind == "CLOCK" or wire.use == "CLOCK",
            "blocks": any(instance in blocks for instance, pin in wire.pins),
            "estimate": estimate, "extracted": net.capacitance, "coupling": net.coupling / net.capacitance,
            "guide_length": length, "routed_length": wire.total,
            "guide_price": guide_price, "routed_price": routed_price,
            "routed_vias": sum(wire.vias.values())})
    if not rows:
        fail(f"no net is longer than {args.long} um")

    names = {row["name"] for row in rows}
    neighbours = neighbour_shares(reader, names)
    off_guide = off_guide_share(reader, guides, names)

    # terms
    # the error splits exactly into the estimate's own length against its guide, the guide's
    # length and layers against the routed ones, the vias beyond the usual count and the
    # extraction per priced um; each term is taken from its median over the long nets, which the
    # fitted layer values already absorb
    via = via_capacitance(rows)
    vias_per_um = median([row["routed_vias"] / row["routed_length"] for row in rows])
    for row in rows:
        extra = via * (row["routed_vias"] - vias_per_um * row["routed_length"])
        adjusted = max(row["extracted"] - extra, 0.5 * row["extracted"])
        row["error"] = row["estimate"] / row["extracted"] - 1
        row["terms"] = {
            "estimate length": math.log(row["estimate"] / row["guide_price"]),
            "detour": math.log(row["guide_length"] / row["routed_length"]),
            "layer change": math.log(row["guide_price"] / row["guide_length"]
                                     / (row["routed_price"] / row["routed_length"])),
            "vias": math.log(adjusted / row["extracted"]),
            "neighbours": math.log(row["routed_price"] / adjusted)}
    centers = {term: median([row["terms"][term] for row in rows]) for term in rows[0]["terms"]}

    misses = [row for row in rows if abs(row["error"]) * 100 > args.band]
    for row in misses:
        sign = 1 if row["error"] > 0 else -1
        shares = {term: sign * (value - centers[term]) for term, value in row["terms"].items()}
        cause = max(sorted(shares), key=lambda term: shares[term])
        if cause == "neighbours":
            cause = "few neighbours" if sign > 0 else "many neighbours"
        row["cause"] = "clock" if row["clock"] else cause

    # report
    print(f"long nets (guide over {args.long:g} um): {len(rows)}, outside {args.band:g}%: {len(misses)} "
          f"({100.0 * len(misses) / len(rows):.1f}%)")
    print(f"fitted via capacitance {via * 1000:.2f} aF, {vias_per_um:.2f} vias per routed um at the median")
    header = f"{'cause':16s} {'misses':>6s} {'share':>6s} {'over':>5s} {'under':>5s} {'blocks':>6s} " \
             f"{'error':>6s} {'coupling':>8s} {'neighbours':>10s} {'off guide':>9s}"
    print(header)

    def line(label, group, count):
        if not group:
            print(f"{label:16s} {0:6d}")
            return
        print(f"{label:16s} {len(group):6d} {100.0 * len(group) / count:5.1f}% "
              f"{sum(row['error'] > 0 for row in group):5d} {sum(row['error'] < 0 for row in group):5d} "
              f"{sum(row['blocks'] for row in group):6d} "
              f"{100 * median([row['error'] for row in group]):+5.0f}% "
              f"{median([row['coupling'] for row in group]):8.2f} "
              f"{median([neighbours[row['name']] for row in group]):10.2f} "
              f"{median([off_guide[row['name']] for row in group]):9.2f}")

    for cause in CAUSES:
        line(cause, [row for row in misses if row["cause"] == cause], len(misses))
    line("all misses", misses, len(misses))
    line("all long nets", rows, len(rows))
    print("error, coupling share (extraction), neighbour share (routed wire beside another net on a next "
          "track) and off-guide share are medians")
    for label, group in (("clock nets", [row for row in rows if row["clock"]]),
                         ("nets on blocks", [row for row in rows if row["blocks"]])):
        missed = sum(abs(row["error"]) * 100 > args.band for row in group)
        print(f"{label}: {len(group)} long, {missed} outside {args.band:g}%"
              + (f" ({100.0 * missed / len(group):.1f}%)" if group else ""))

    if args.list:
        with open(args.list, "w") as out:
            terms = list(centers)
            out.write("net cause error coupling neighbours off_guide clock blocks "
                      + " ".join(term.replace(" ", "_") for term in terms) + "\n")
            for row in misses:
                out.write(f"{row['name']} {row['cause'].replace(' ', '_')} {row['error']:.4f} {row['coupling']:.3f} "
                          f"{neighbours[row['name']]:.3f} {off_guide[row['name']]:.3f} {int(row['clock'])} "
                          f"{int(row['blocks'])} "
                          + " ".join(f"{row['terms'][term] - centers[term]:+.4f}" for term in terms) + "\n")

    report = Report()
    report.at_least("rc_split_long_nets", len(rows), args.min_count)
    return report.finish()


if __name__ == "__main__":
    run(main, "rc_split_long_nets", 100)

#!/usr/bin/env python3
"""Hold of the scan shift hops at FF, the hold buffers by what they drive, and the sign-off power at SS."""

import argparse
import csv
import json
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from parasitics import MeasureError, Report, fail, open_text  # noqa: E402

HOP_COLUMNS = ["launch", "capture", "slack_ps", "clock_to_q_ps", "data_ps", "hold_ps", "uncertainty_ps", "skew_ps",
               "crpr_ps", "launch_depth", "capture_depth", "common_depth", "buffers", "hold_buffers", "hold_area_um2"]
HOP_COUNTS = {"launch_depth", "capture_depth", "common_depth", "buffers", "hold_buffers"}
BUFFER_COLUMNS = ["buffer", "master", "area_um2", "kind", "sinks"]
FIGURES = ["corner", "cells", "cell_area_um2", "scan_inputs", "timed_scan_inputs", "chain_heads", "hops",
           "hold_buffers", "hold_worst_slack_ps"]
KINDS = ["scan", "data", "port", "macro", "mixed", "other"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def number(text, where, whole=False):
    try:
        value = int(text) if whole else float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not finite")
    return value


def read_table(path, columns):
    """Rows of a CSV whose first line names the columns, each field checked for its count."""
    with open_text(path) as handle:
        rows = csv.reader(handle)
        if next(rows, None) != columns:
            fail(f"{path} does not begin with the line {','.join(columns)}")
        table = []
        for line, row in enumerate(rows, 2):
            if len(row) != len(columns):
                fail(f"{path}:{line}: cannot read {','.join(row)!r}")
            table.append((f"{path}:{line}", dict(zip(columns, row))))
    return table


def read_figures(path):
    figures = {}
    for where, row in read_table(path, ["figure", "value"]):
        figures[row["figure"]] = row["value"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_hops(path):
    hops = []
    captures = set()
    for where, row in read_table(path, HOP_COLUMNS):
        hop = {"launch": row["launch"], "capture": row["capture"]}
        for column in HOP_COLUMNS[2:]:
            hop[column] = number(row[column], f"{where} {column}", column in HOP_COUNTS)
        if hop["capture"] in captures:
            fail(f"{where}: {hop['capture']} is captured twice")
        captures.add(hop["capture"])
        parts = hop["clock_to_q_ps"] + hop["data_ps"] - hop["hold_ps"] - hop["uncertainty_ps"] - hop["skew_ps"]
        if abs(parts - hop["slack_ps"]) > 0.01:
            fail(f"{where}: the parts add up to {parts:.3f} ps against a slack of {hop['slack_ps']:.3f} ps")
        hops.append(hop)
    return hops


def read_buffers(path):
    buffers = {}
    for where, row in read_table(path, BUFFER_COLUMNS):
        if row["buffer"] in buffers:
            fail(f"{where}: {row['buffer']} appears twice")
        if not re.fullmatch(r"\w+(\+\w+)*", row["kind"]):
            fail(f"{where}: cannot read the kind {row['kind']!r}")
        buffers[row["buffer"]] = {"master": row["master"], "area": number(row["area_um2"], f"{where} area_um2"),
                                  "kind": row["kind"], "sinks": number(row["sinks"], f"{where} sinks", True)}
    return buffers


def kind_group(kind):
    if "+" in kind:
        return "mixed"
    return kind if kind in KINDS else "other"


def read_power(folder):
    """Power of each instance from sign-off's table, once its run has finished."""
    log = os.path.join(folder, "power.log")
    finished = False
    with open_text(log) as lines:
        for line, text in enumerate(lines, 1):
            text = text.strip()
            if not text or text.startswith(("[WARNING ", "[INFO ")) or re.fullmatch(r"PINS \d+", text):
                continue
            if text == "SCRIPT FINISHED":
                finished = True
                continue
            fail(f"{log}:{line}: cannot read {text[:80]!r}")
    if not finished:
        fail(f"{log} has no SCRIPT FINISHED line")

    path = os.path.join(folder, "instances.tsv")
    power = {}
    with open_text(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != POWER_COLUMNS:
            fail(f"{path} does not begin with the line {' '.join(POWER_COLUMNS)}")
        for line, row in enumerate(rows, 2):
            if len(row) != len(POWER_COLUMNS):
                fail(f"{path}:{line}: cannot read {' '.join(row)[:80]!r}")
            values = [number(text, f"{path}:{line}") for text in row[2:]]
            if min(values) < 0:
                fail(f"{path}:{line}: negative power")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                fail(f"{path}:{line}: the parts do not add up to the total")
            if row[0] in power:
                fail(f"{path}:{line}: {row[0]} appears twice")
            power[row[0]] = {"cell": row[1], "leakage": values[2], "total": values[3]}
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_signoff(path):
    """Sign-off's total power, leakage and cell area, and the corner of its power run."""
    try:
        with open_text(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        items = report["checks"]["power"]["items"]
        figures = {name: float(figures[name]) for name in ("power_mw", "leakage_power_mw", "cell_area_um2")}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"cannot read the power figures of {path}: {error}")
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    found = re.search(r"\bcorner (\S+)", texts[0]) if texts else None
    if not found:
        fail(f"{path} does not name the corner of its power run")
    figures["corner"] = found.group(1)
    return figures


def measure(args, prefix):
    figures = read_figures(os.path.join(args.hops, "figures.csv"))
    hops = read_hops(os.path.join(args.hops, "hops.csv"))
    buffers = read_buffers(os.path.join(args.hops, "hold_buffers.csv"))
    power = read_power(os.path.join(args.signoff, "power"))
    signoff = read_signoff(os.path.join(args.signoff, "report.json"))

    # the files against each other
    # a short file or a layout other than the signed-off one stops here
    if figures["corner"] != "fast":
        fail(f"the hops were timed at the {figures['corner']} corner, not at fast")
    if signoff["corner"] != "SS":
        fail(f"sign-off's power run is at {signoff['corner']}, not at SS")
    if len(hops) != number(figures["hops"], "hops", True):
        fail(f"hops.csv holds {len(hops)} hops of the {figures['hops']} written")
    if len(buffers) != number(figures["hold_buffers"], "hold_buffers", True):
        fail(f"hold_buffers.csv holds {len(buffers)} buffers of the {figures['hold_buffers']} written")
    cell_area = number(figures["cell_area_um2"], "cell_area_um2")
    if abs(cell_area - signoff["cell_area_um2"]) > 0.001 * signoff["cell_area_um2"]:
        fail(f"cell area {cell_area:.2f} um2 differs from sign-off's {signoff['cell_area_um2']:.2f} um2")
    for name, buffer in buffers.items():
        if name not in power:
            fail(f"hold buffer {name} is not in sign-off's power table")
        if power[name]["cell"] != buffer["master"]:
            fail(f"hold buffer {name} is a {buffer['master']}, and a {power[name]['cell']} in sign-off's power table")
    leakage = sum(entry["leakage"] for entry in power.values()) * 1e3
    if abs(leakage - signoff["leakage_power_mw"]) > 0.001 * signoff["leakage_power_mw"]:
        fail(f"leakage {leakage:.4f} mW of the power table differs from sign-off's "
             f"{signoff['leakage_power_mw']:.4f} mW")

    # hops
    timed = number(figures["timed_scan_inputs"], "timed_scan_inputs", True)
    untimed = number(figures["scan_inputs"], "scan_inputs", True) - timed
    if len(hops) + number(figures["chain_heads"], "chain_heads", True) != timed:
        fail(f"{len(hops)} hops and {figures['chain_heads']} chain heads do not make the {timed} scan inputs timed")
    if not hops:
        fail("hops.csv holds no hop")
    mean = {column: statistics.fmean(hop[column] for hop in hops) for column in HOP_COLUMNS[2:]}
    level_worst = number(figures["hold_worst_slack_ps"], "hold_worst_slack_ps")
    print(f"{figures['cells']} cells, worst hold slack {level_worst:.1f} ps at FF in the functional mode")
    print(f"{len(hops)} shift hops at FF, {figures['chain_heads']} chain heads; mean slack {mean['slack_ps']:.1f} ps = "
          f"clock to QN {mean['clock_to_q_ps']:.1f} + data {mean['data_ps']:.1f} - hold {mean['hold_ps']:.1f} - "
          f"uncertainty {mean['uncertainty_ps']:.1f} - skew {mean['skew_ps']:.1f} ps "
          f"(after {mean['crpr_ps']:.1f} ps of CRPR)")
    print(f"  {'hold buffers':>12s} {'hops':>6s} {'slack':>7s} {'clk-QN':>7s} {'data':>7s} {'hold':>6s} {'skew':>6s} "
          f"{'crpr':>6s} {'common':>6s} {'leaf':>5s}")
    for count in range(4):
        group = [hop for hop in hops if min(hop["hold_buffers"], 3) == count]
        if not group:
            continue
        average = {column: statistics.fmean(hop[column] for hop in group) for column in HOP_COLUMNS[2:]}
        print(f"  {str(count) + ('+' if count == 3 else ''):>12s} {len(group):6d} {average['slack_ps']:7.1f} "
              f"{average['clock_to_q_ps']:7.1f} {average['data_ps']:7.1f} {average['hold_ps']:6.1f} "
              f"{average['skew_ps']:6.1f} {average['crpr_ps']:6.1f} {average['common_depth']:6.1f} "
              f"{average['capture_depth']:5.1f}")
    print("  worst hops: slack = clock to QN + data - hold - uncertainty - skew, ps; clock depth common/launch/capture")
    for hop in sorted(hops, key=lambda hop: (hop["slack_ps"], hop["capture"]))[:args.worst]:
        print(f"  {hop['slack_ps']:6.1f} = {hop['clock_to_q_ps']:.1f} + {hop['data_ps']:.1f} - {hop['hold_ps']:.1f} - "
              f"{hop['uncertainty_ps']:.1f} - {hop['skew_ps']:.1f}, depth {hop['common_depth']}/"
              f"{hop['launch_depth']}/{hop['capture_depth']}, hold buffers {hop['hold_buffers']}: "
              f"{hop['launch']} -> {hop['capture']}")

    # hold buffers by kind
    kinds = {}
    for buffer in buffers.values():
        entry = kinds.setdefault(buffer["kind"], [0, 0.0])
        entry[0] += 1
        entry[1] += buffer["area"]
    groups = {kind: [0, 0.0] for kind in KINDS}
    print(f"  {'hold buffers by what they drive':34s} {'count':>6s} {'um2':>8s}")
    for kind, (count, area) in sorted(kinds.items(), key=lambda item: -item[1][0]):
        print(f"  {kind:34s} {count:6d} {area:8.2f}")
        groups[kind_group(kind)][0] += count
        groups[kind_group(kind)][1] += area
    hold_area = sum(buffer["area"] for buffer in buffers.values())
    hold_leakage = sum(power[name]["leakage"] for name in buffers) * 1e6
    hold_power = sum(power[name]["total"] for name in buffers) * 1e6
    cells_power = sum(entry["total"] for entry in power.values()) * 1e3
    print(f"  hold buffers {len(buffers)}, {hold_area:.2f} um2 of {cell_area:.2f} um2 of cells; at SS "
          f"{hold_leakage:.2f} uW of {leakage * 1e3:.1f} uW leakage, {hold_power:.2f} uW of {cells_power:.3f} mW in "
          f"the level's own cells, {signoff['power_mw']:.2f} mW in all")

    report = Report()

    def figure(name, value, limit, passed, digits=2):
        text = str(value) if isinstance(value, int) else f"{value:.{digits}f}"
        report.measure(f"{prefix}{name}", text, limit, passed)

    worst = min(hop["slack_ps"] for hop in hops)
    largest_skew = max((hop["skew_ps"] for hop in hops), key=abs)
    uncertainty = max(hop["uncertainty_ps"] for hop in hops)
    common = statistics.median_low(hop["common_depth"] for hop in hops)
    leaf = statistics.median_low(depth for hop in hops for depth in (hop["launch_depth"], hop["capture_depth"]))
    figure("hold_worst_slack_ps", level_worst, 0, level_worst >= 0)
    figure("hold_hops", len(hops), 1, len(hops) >= 1)
    figure("hold_hops_untimed", untimed, 0, untimed <= 0)
    figure("hold_hop_worst_slack_ps", worst, 0, worst >= 0)
    figure("hold_hop_mean_slack_ps", mean["slack_ps"], 0, mean["slack_ps"] >= 0)
    figure("hold_hop_mean_clock_to_q_ps", mean["clock_to_q_ps"], 0, mean["clock_to_q_ps"] > 0)
    figure("hold_hop_mean_data_ps", mean["data_ps"], 0, mean["data_ps"] > 0)
    figure("hold_hop_mean_library_hold_ps", mean["hold_ps"], 0, mean["hold_ps"] > 0)
    figure("hold_hop_uncertainty_ps", uncertainty, args.uncertainty, uncertainty <= args.uncertainty)
    figure("hold_hop_mean_skew_ps", mean["skew_ps"], args.skew, abs(mean["skew_ps"]) <= args.skew)
    figure("hold_hop_largest_skew_ps", largest_skew, args.skew, abs(largest_skew) <= args.skew)
    figure("hold_hop_mean_crpr_ps", mean["crpr_ps"], 0, mean["crpr_ps"] <= 0)
    figure("hold_hop_median_common_depth", common, 0, common >= 0)
    figure("hold_hop_median_leaf_depth", leaf, 0, leaf > 0)
    buffered = sum(hop["hold_buffers"] > 0 for hop in hops)
    figure("hold_hops_buffered", buffered, 0, buffered >= 0)
    figure("hold_hop_hold_buffers", sum(hop["hold_buffers"] for hop in hops), 0, True)
    figure("hold_hop_hold_area_um2", sum(hop["hold_area_um2"] for hop in hops), 0, True, 3)
    figure("hold_buffers", len(buffers), 0, len(buffers) > 0)
    figure("hold_buffer_area_um2", hold_area, 0, hold_area > 0, 3)
    for kind in KINDS:
        figure(f"hold_buffers_{kind}", groups[kind][0], 0, True)
        figure(f"hold_buffer_area_um2_{kind}", groups[kind][1], 0, True, 3)
    figure("cell_area_um2", cell_area, 0, cell_area > 0, 3)
    figure("hold_buffer_area_pct", 100 * hold_area / cell_area, 0, hold_area > 0)
    figure("leakage_mw", leakage, 0, leakage > 0, 4)
    figure("hold_buffer_leakage_uw", hold_leakage, 0, hold_leakage > 0, 3)
    figure("cells_power_mw", cells_power, 0, cells_power > 0, 3)
    figure("hold_buffer_power_uw", hold_power, 0, hold_power > 0, 3)
    figure("power_mw", signoff["power_mw"], 0, signoff["power_mw"] > 0, 3)
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hops", required=True, help="folder that flow/scripts/hold_hops.tcl wrote")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level, with report.json and power/")
    parser.add_argument("--level", default="", help="prefix of the result names")
    parser.add_argument("--uncertainty", type=float, default=8.0, help="hold uncertainty of the constraints, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="skew budget between two registers, ps")
    parser.add_argument("--worst", type=int, default=5, help="hops listed")
    args = parser.parse_args()
    prefix = f"{args.level}." if args.level else ""

    try:
        return measure(args, prefix)
    except MeasureError as error:
        print(f"{prefix}hold_hops: cannot measure: {error}")
        print(f"MEASURE {prefix}hold_hops none 1 FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Setup margins by stage, placement clock latencies and port skews of a level, from its last routed layout.

The margins come from the endpoint slack of each stage against the routed slack on the worst routed
endpoints; the latencies and skews from the clock arrival at every core clock sink of the routed layout
at SS and at FF. The result is a make include that the level's flow configuration reads.
"""

import argparse
import csv
import math
import os
import re
import statistics
import sys

STAGES = (("3_place", "PLACE_SETUP_MARGIN"), ("4_cts", "CTS_SETUP_MARGIN"), ("5_1_grt", "SETUP_SLACK_MARGIN"))
DERATE = 0.05


def fail(message):
    sys.exit(f"derive_margins: {message}")


def read_csv(path, header):
    try:
        rows = list(csv.reader(open(path, newline="")))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != header:
        fail(f"{path} does not begin with the line {','.join(header)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path}:{number}: cannot read {','.join(row)!r}")
        try:
            value = float(row[-1])
        except ValueError:
            fail(f"{path}:{number}: {row[-1]!r} is not a number")
        if not math.isfinite(value):
            fail(f"{path}:{number}: {row[-1]!r} is not finite")
    if len(rows) < 2:
        fail(f"{path} holds no line")
    return rows[1:]


def used_margin(log, stage):
    """The margin that the stage's figures were written with, from the log of that measurement."""
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    match = re.search(rf"endpoint_slack: {stage} with a setup margin of (-?[0-9.]+) ps", text)
    if not match:
        fail(f"{log} does not say which setup margin {stage} was measured with")
    return float(match.group(1))


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low, high = math.floor(position), math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def arrivals(path):
    kinds = {}
    for pin, kind, value in read_csv(path, ["pin", "kind", "arrival_ps"]):
        kinds.setdefault(kind, []).append(float(value))
    if "register" not in kinds:
        fail(f"{path} holds no register")
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--measure", required=True, help="folder of the STAGE.slack.csv files and their slack_STAGE.log")
    parser.add_argument("--slow", required=True, help="clock arrivals of the routed layout at SS")
    parser.add_argument("--fast", required=True, help="clock arrivals of the routed layout at FF")
    parser.add_argument("--run", required=True, help="name of the run that built the layout")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--headroom", type=float, default=10.0,
                        help="ps of optimism left to each stage against the 20 ps target (default 10)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # stage margins
    routed = {row[0]: float(row[1]) for row in read_csv(os.path.join(args.measure, "6_final.slack.csv"),
                                                         ["endpoint", "slack_ps"])}
    if len(routed) < args.worst:
        fail(f"the routed layout has {len(routed)} endpoints, fewer than {args.worst}")
    worst = sorted(routed, key=lambda endpoint: (routed[endpoint], endpoint))[:args.worst]
    lines = []
    notes = []
    for stage, name in STAGES:
        margin = used_margin(os.path.join(args.measure, f"slack_{stage}.log"), stage)
        slacks = {row[0]: float(row[1]) + margin
                  for row in read_csv(os.path.join(args.measure, f"{stage}.slack.csv"), ["endpoint", "slack_ps"])}
        missing = [endpoint for endpoint in worst if endpoint not in slacks]
        if missing:
            fail(f"{len(missing)} of the worst routed endpoints are not in {stage}.slack.csv, first {missing[0]}")
        optimism = [slacks[endpoint] - routed[endpoint] for endpoint in worst]
        derived = max(0, math.ceil(max(optimism) - args.headroom))
        lines.append(f"export {name} = {derived}")
        notes.append(f"{stage}: measured with a margin of {margin:g} ps, stage less routed {max(optimism):.1f} ps at "
                     f"worst, {percentile(optimism, 0.5):.1f} ps at the median")

    # placement latencies
    slow = arrivals(args.slow)
    fast = arrivals(args.fast)
    register_slow = statistics.mean(slow["register"])
    register_fast = statistics.mean(fast["register"])
    # an ideal clock's latency is one value for every corner of the session (its -min and -max are
    # its early and late edges, not corners), so placement sets the SS values for setup and the FF
    # values (_FAST) for its hold repair
    lines.append(f"export CLOCK_INSERTION_DELAY = {register_slow:.0f}")
    lines.append(f"export CLOCK_INSERTION_DELAY_FAST = {register_fast:.0f}")
    notes.append(f"{len(slow['register'])} registers: mean arrival {register_slow:.1f} ps at SS, "
                 f"{register_fast:.1f} ps at FF")
    if "gate" in slow:
        advance = statistics.median(register_slow - value for value in slow["gate"])
        advance_fast = statistics.median(register_fast - value for value in fast["gate"])
        lines.append(f"export GATE_CLOCK_ADVANCE = {advance:.0f}")
        lines.append(f"export GATE_CLOCK_ADVANCE_FAST = {advance_fast:.0f}")
        notes.append(f"{len(slow['gate'])} clock gates: median advance {advance:.1f} ps at SS, {advance_fast:.1f} ps at FF")
    blocks = sorted(kind for kind in slow if kind not in ("register", "gate"))
    for block in blocks:
        if block not in fast:
            fail(f"{args.fast} has no clock pin of {block}")
        notes.append(f"{len(slow[block])} clock pins of {block}: mean arrival {statistics.mean(slow[block]):.1f} ps "
                     f"at SS, {statistics.mean(fast[block]):.1f} ps at FF")
    if blocks:
        pairs = " ".join(f"{block} {statistics.mean(slow[block]):.0f}" for block in blocks)
        lines.append(f"export BLOCK_CLOCK_LATENCY = {pairs}")
        pairs = " ".join(f"{block} {statistics.mean(fast[block]):.0f}" for block in blocks)
        lines.append(f"export BLOCK_CLOCK_LATENCY_FAST = {pairs}")

    # port skews
    # the tree's port budgets count from a register at the mean arrival; with the derates, the latest
    # registers at FF lie this far after it and the earliest at SS this far before it
    hold_skew = percentile(fast["register"], 0.95) * (1 + DERATE) - register_fast * (1 - DERATE)
    setup_skew = register_slow * (1 + DERATE) - percentile(slow["register"], 0.05) * (1 - DERATE)
    lines.append(f"export PORT_HOLD_SKEW = {hold_skew:.0f}")
    lines.append(f"export PORT_SETUP_SKEW = {setup_skew:.0f}")

    header = [f"# generated by scripts/derive_margins.py from the routed {args.level} of run {args.run} "
              f"(commit {args.commit}) by make margins; not edited by hand"]
    header += [f"# {note}" for note in notes]
    text = "\n".join(header + lines) + "\n"
    open(args.output, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

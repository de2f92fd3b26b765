#!/usr/bin/env python3
"""Static drop of the top with each hardened partition's current drawn at the stacks that join it.

The feed points are the [power] sources of the sign-off configuration, each a square as wide as
the strap under it. Each partition draws the power of its own sign-off run, shared evenly over the
stacks that land on its pins; the top's cells draw their power from the top's sign-off run. The
worst drop of each supply net, as a share of the supply, is held to the top's ir_drop_pct.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

import layout

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import bumps  # noqa: E402

NETS = {"VDD": "POWER", "VSS": "GROUND"}


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise layout.Unmeasurable(f"cannot read {path}: {error}")


def limit_of(config_path):
    config = read_toml(config_path)
    include = config.get("include")
    limits = read_toml(include).get("limits", {}) if include else {}
    if "ir_drop_pct" not in limits:
        raise layout.Unmeasurable(f"{include or config_path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"]), config.get("power", {}).get("sources", {})


def block_power(entries):
    """{partition master: watts} from NAME=REPORT pairs of each partition's sign-off report."""
    powers = {}
    for entry in entries:
        name, _, path = entry.partition("=")
        try:
            report = json.load(open(path))
            milliwatts = float(report["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise layout.Unmeasurable(f"no power figure of {name} in {path}: {error}")
        if milliwatts <= 0:
            raise layout.Unmeasurable(f"the power of {name} in {path} is {milliwatts} mW")
        powers[name] = milliwatts / 1000
    return powers


def pin_layer(lef_path, net):
    """The highest layer of a partition's supply pin, which the top's stacks land on."""
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise layout.Unmeasurable(f"cannot read {lef_path}: {error.strerror}")
    pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.M | re.S)
    if not pin:
        raise layout.Unmeasurable(f"{lef_path} has no pin {net}")
    layers = re.findall(r"LAYER (M\d+)", pin.group(1))
    if not layers:
        raise layout.Unmeasurable(f"pin {net} of {lef_path} has no shapes")
    return max(layers, key=lambda name: int(name[1:]))


def sink_lef(path, layer):
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for net, use in NETS.items():
        lines += [f"MACRO ir_sink_{net}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 0.12 BY 0.56 ;",
                  f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT 0 0 0.12 0.56 ;", "    END", f"  END {net}",
                  f"END ir_sink_{net}"]
    lines.append("END LIBRARY")
    open(path, "w").write("\n".join(lines) + "\n")


def worst_drop(path, net, volts):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        raise layout.Unmeasurable(f"the analysis of {net} wrote no voltages: {error.strerror}")
    if not rows:
        raise layout.Unmeasurable(f"the voltage file of {net} is empty")
    supply = volts if NETS[net] == "POWER" else 0.0
    worst = None
    for row in rows:
        try:
            drop = abs(float(row["Voltage"]) - supply)
        except (KeyError, ValueError):
            raise layout.Unmeasurable(f"cannot read the voltage file of {net}: {row}")
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs flow/scripts/ir_partitions.tcl in the router")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources and the limits")
    parser.add_argument("--flow-config", required=True, help="the level's flow settings, for the feed straps' width")
    parser.add_argument("--power", required=True, help="instances.tsv of the level's sign-off power check")
    parser.add_argument("--block", action="append", default=[], required=True, help="MASTER=report.json of a partition")
    parser.add_argument("--block-lef", required=True, help="abstract of the partition, for its pin layer")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name = "ir_partitions"

    os.makedirs(args.out, exist_ok=True)
    try:
        limit, sources = limit_of(args.config)
    except layout.Unmeasurable as error:
        return layout.unmeasurable(name, float("nan"), error)
    try:
        powers = block_power(args.block)
        if not os.path.isfile(args.power):
            raise layout.Unmeasurable(f"no instance powers at {args.power}")
        flow = bumps.read_make(args.flow_config)
        width = bumps.strap_rule(flow["PDN_STRAPS"], flow.get("PDN_PIN_LAYER", "M9"))[0]
        lef = os.path.join(args.out, "sinks.lef")
        results = {}
        for net in NETS:
            layer = pin_layer(args.block_lef, net)
            sink_lef(lef, layer)
            points = sources.get(net)
            if not points:
                raise layout.Unmeasurable(f"{args.config} gives no power.sources.{net}")
            vsrc = os.path.join(args.out, f"{net}.vsrc")
            volts = args.volts if NETS[net] == "POWER" else 0.0
            with open(vsrc, "w") as handle:
                for point in points:
                    handle.write(f"{point[1]}, {point[2]}, {width}, {volts}\n")
            environment = dict(os.environ, IR_NET=net, IR_SINK_LEF=lef, IR_PIN_LAYER=layer, IR_VSRC=vsrc,
                               IR_POWER_FILE=os.path.abspath(args.power), IR_VOLTS=str(args.volts),
                               IR_BLOCK_POWER=" ".join(f"{master} {watts}" for master, watts in powers.items()),
                               IR_VOLTAGE_FILE=os.path.join(args.out, f"{net}.voltage.csv"),
                               IR_CURRENT_FILE=os.path.join(args.out, f"{net}.current.csv"))
            for stale in ("voltage", "current"):
                path = os.path.join(args.out, f"{net}.{stale}.csv")
                if os.path.exists(path):
                    os.remove(path)
            log = os.path.join(args.out, f"ir_{net}.log")
            done = subprocess.run(f"{args.run} LOG_DIR={args.out} RUN_LOG_NAME_STEM=ir_{net}", shell=True, env=environment, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True)
            open(log + ".out", "w").write(done.stdout)
            if done.returncode:
                raise layout.Unmeasurable(f"the analysis of {net} stopped (exit {done.returncode}); see {log}.out")
            partitions = re.findall(r"^PARTITION (\S+) (\d+) (\S+)$", done.stdout, re.M)
            cells = re.search(r"^CELLS (\d+)$", done.stdout, re.M)
            if not partitions or not cells:
                raise layout.Unmeasurable(f"the analysis of {net} placed no sinks or read no cell powers; see {log}.out")
            drop, row = worst_drop(os.path.join(args.out, f"{net}.voltage.csv"), net, args.volts)
            share = 100 * drop / args.volts
            stacks = sorted({int(count) for _, count, _ in partitions})
            print(f"{name}: {net} worst {1000 * drop:.2f} mV ({share:.2f}%) at {row['Instance']} "
                  f"({float(row['X location']):g}, {float(row['Y location']):g}); {len(partitions)} partitions "
                  f"on {'/'.join(map(str, stacks))} stacks each, {int(cells.group(1))} cells of the table")
            results[net] = share
    except layout.Unmeasurable as error:
        return layout.unmeasurable(name, limit, error)

    worst = max(results.values())
    return layout.report(name, f"{worst:.2f}", limit, worst <= limit)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")


class Failure(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return str(path)


def session(args, task, sdc, corners, flow, out, log):
    """One sta session; returns the lines that sta printed while it read the constraints."""
    environment = dict(os.environ)
    environment.update(
        SDC_TASK=task,
        SDC_FILE=need(sdc),
        SDC_FLOW="1" if flow else "0",
        SDC_OUT=str(out),
        SDC_APPLIED=str(Path(log).with_suffix(".applied.sdc")),
        SDC_DESIGN=args.design,
        SDC_NETLIST=need(args.netlist),
        SDC_SPEF=need(args.spef),
        SDC_CORNERS=" ".join(corners),
    )
    for corner in corners:
        environment[f"SDC_LIBERTY_{corner}"] = " ".join(need(file) for file in args.liberty[corner])
    Path(out).unlink(missing_ok=True)
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{log}: sta timed out after {args.timeout} s")
    text = Path(log).read_text(errors="replace").splitlines()
    if result.returncode != 0 or not Path(out).is_file():
        tail = "; ".join(line for line in text[-5:] if line.strip())
        raise Failure(f"{log}: sta ended with status {result.returncode} and no {out}: {tail}")
    messages = []
    reading = False
    for line in text:
        if line == f"handoff_sdc: reading {sdc}":
            reading = True
        elif line == f"handoff_sdc: read {sdc}":
            reading = False
        elif reading and line.strip():
            messages.append(line)
    errors = [line for line in text if re.match(r"\s*(Error|\[ERROR)", line)]
    if errors:
        raise Failure(f"{log}: {errors[0]}")
    return messages


def read_figures(path):
    references = {}
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            references[words[1]] = words[2]
        elif len(words) == 6 and words[0] == "slack":
            value = words[5]
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot read {line!r}")
            slacks[tuple(words[1:5])] = value
        else:
            raise Failure(f"{path}:{number}: cannot read {line!r}")
    if not slacks:
        raise Failure(f"{path}: no slack figures")
    return references, slacks


def run_all(jobs, calls):
    """Runs (function, arguments) pairs on jobs threads; returns their results in order or raises the first failure."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(function, *arguments) for function, arguments in calls]
        results = []
        failures = []
        for future in futures:
            try:
                results.append(future.result())
            except Failure as failure:
                failures.append(str(failure))
        if failures:
            raise Failure("; ".join(failures))
        return results


def write(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    calls = []
    for name, files in args.mode:
        calls.append((session, (args, "write", files[0], args.corners, True, out / f"{args.design}_{name}.sdc",
                                args.work / f"write_{name}.log")))
    run_all(args.jobs, calls)
    for name, _ in args.mode:
        for line in Path(args.work / f"write_{name}.log").read_text().splitlines():
            if line.startswith("handoff_sdc: ") and " counts from " in line:
                print(f"{args.design} {name}: {line.removeprefix('handoff_sdc: ')}")
        print(f"{args.design} {name}: wrote {out / f'{args.design}_{name}.sdc'}")
    return 0


def check(args):
    calls = []
    for name, files in args.mode:
        if len(files) != 2:
            raise Failure(f"--mode {name} needs FLOW_SDC,HANDOFF_SDC")
        flow_sdc, handoff_sdc = files
        text = Path(need(handoff_sdc)).read_text()
        if re.search(r"^\s*source\s", text, re.MULTILINE):
            raise Failure(f"{handoff_sdc} sources a file")
        for corner in args.corners:
            calls.append((session, (args, "slack", flow_sdc, [corner], True, args.work / f"flow_{name}_{corner}.txt",
                                    args.work / f"flow_{name}_{corner}.log")))
        calls.append((session, (args, "slack", handoff_sdc, args.corners, False, args.work / f"handoff_{name}.txt",
                                args.work / f"handoff_{name}.log")))
    messages = run_all(args.jobs, calls)

    misses = []
    rows = []
    index = 0
    for name, (flow_sdc, handoff_sdc) in args.mode:
        flow_messages = messages[index:index + len(args.corners)]
        handoff_messages = messages[index + len(args.corners)]
        index += len(args.corners) + 1
        for line in handoff_messages:
            misses.append(f"{name}: reading {handoff_sdc} printed: {line}")
        for corner, lines in zip(args.corners, flow_messages):
            for line in lines:
                misses.append(f"{name}: reading {flow_sdc} at {corner} printed: {line}")

        flow = {}
        for corner in args.corners:
            references, slacks = read_figures(args.work / f"flow_{name}_{corner}.txt")
            for clock, pin in references.items():
                print(f"{name} {corner}: flow's {clock} counts from {pin}")
            flow.update(slacks)
        references, handoff = read_figures(args.work / f"handoff_{name}.txt")
        for clock, pin in references.items():
            print(f"{name}: hand-off's {clock} counts from {pin}")
        for key in sorted(set(flow) | set(handoff)):
            group = " ".join(key[:2])
            if key not in flow or key not in handoff:
                misses.append(f"{name} {group} {key[2]} {key[3]}: in {'the flow' if key in flow else 'the hand-off'} only")
                continue
            before, after = flow[key], handoff[key]
            if "none" in (before, after):
                difference = None if before == after else "unmatched"
            else:
                difference = after - before
            rows.append((name, group, key[2], key[3], before, after, difference))
            if difference == "unmatched" or (difference is not None and abs(difference) > args.tolerance_ps):
                misses.append(f"{name} {group} {key[2]} {key[3]}: the hand-off's slack {after} ps differs from "
                              f"the flow's {before} ps by more than {args.tolerance_ps} ps")

    def number(value):
        return f"{value:10.2f}" if isinstance(value, float) else f"{value:>10}"

    print(f"{'mode':6} {'group':22} {'corner':6} {'check':5} {'flow ps':>10} {'hand-off':>10} {'diff':>10}")
    for name, group, corner, check_name, before, after, difference in rows:
        shown = "" if difference is None else number(difference)
        print(f"{name:6} {group:22} {corner:6} {check_name:5} {number(before)} {number(after)} {shown:>10}")
    for miss in misses:
        print(f"handoff_sdc: {args.design}: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"handoff_sdc: {args.design}: {verdict}, {len(rows)} figures, {len(misses)} misses, tolerance "
          f"{args.tolerance_ps} ps")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints of a level, written and checked in sta")
    parser.add_argument("task", choices=["write", "check"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILES",
                        help="a corner's Liberty files, space-separated; once a corner, in order")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=FLOW_SDC[,HANDOFF_SDC]")
    parser.add_argument("--out", help="folder of the written files (write)")
    parser.add_argument("--work", required=True, help="folder of the sessions' logs and figures")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()

    args.corners = []
    libraries = {}
    for item in args.liberty:
        corner, _, files = item.partition("=")
        if not corner or not files.split():
            parser.error(f"--liberty {item!r} names no files")
        args.corners.append(corner)
        libraries[corner] = files.split()
    args.liberty = libraries
    args.mode = [(name, files.split(",")) for name, _, files in (item.partition("=") for item in args.mode)]
    args.work = Path(args.work)
    args.work.mkdir(parents=True, exist_ok=True)
    if args.task == "write" and not args.out:
        parser.error("write needs --out")

    try:
        return write(args) if args.task == "write" else check(args)
    except Failure as failure:
        print(f"handoff_sdc: {args.design}: FAIL, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

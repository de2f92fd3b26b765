#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT
SIMULATOR = scan_shift.SIMULATOR

# the reset minimum is 40 ns, 40 core_clk cycles; the lane sees the strip's core reset through
# its slice's flops, so it is held for the same 40 cycles
LEVELS = {
    'crs_lane': {'bench': 'crs_lane_four_state_tb', 'reset': 'reset_cycles', 'minimum': 40, 'check': 400},
    'crs_top': {'bench': 'crs_top_four_state_tb', 'reset': 'reset_ns', 'minimum': 40, 'check': 3000},
}


def rtl_files(level):
    package = ROOT / 'rtl' / 'common' / 'crs_pkg.sv'
    files = [package] + sorted(path for path in (ROOT / 'rtl' / 'common').glob('*.sv') if path != package)
    files += sorted((ROOT / 'rtl' / 'lane').glob('*.sv'))
    if level == 'crs_top':
        files += sorted((ROOT / 'rtl' / 'top').glob('*.sv'))
    return files + scan_shift.PROJECT_MODELS


def gate_files(level, netlists, build):
    design = scan_shift.load(level, netlists)
    used = set()
    for module in design.modules.values():
        used |= {cell for cell, _, _ in module.instances}
    wrappers = build / 'cell_wrappers.v'
    scan_shift.write_wrappers(design, used, wrappers)
    files = [scan_shift.KIT_MODELS / name for name in scan_shift.KIT_FILES] + scan_shift.PROJECT_MODELS
    return files + [wrappers] + [Path(path).resolve() for path in netlists]


def simulate(level, view, files, reset, check, build, seed, timeout):
    setting = LEVELS[level]
    build.mkdir(parents=True, exist_ok=True)
    bench = ROOT / 'tb' / 'four_state' / f'{setting["bench"]}.sv'
    (build / 'files.f').write_text(''.join(f'{path}\n' for path in list(files) + [bench]))
    log = build / 'sim.log'
    command = [str(SIMULATOR), str(build / 'files.f'), setting['bench'], str(seed), str(build / 'sim'),
               f'+{setting["reset"]}={reset}', f'+check_cycles={check}']
    start = time.time()
    try:
        with open(log, 'w') as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return False, [f'simulation ran past {timeout} s (log in {log})'], time.time() - start
    seconds = time.time() - start
    if view != 'rtl':
        shutil.rmtree(build / 'sim', ignore_errors=True)
    lines = log.read_text(errors='replace').splitlines()
    verdict = [line for line in lines if 'FOUR STATE PASS' in line or 'FOUR STATE FAIL' in line]
    unknown = [line.split('FOUR STATE ', 1)[1] for line in lines if line.startswith('FOUR STATE unknown')]
    name = f'{level} {view}'
    if verdict and 'FOUR STATE PASS' in verdict[-1] and code == 0:
        return True, [f'{name}: {verdict[-1].split(": ", 1)[1]}'], seconds
    if verdict and 'FOUR STATE FAIL' in verdict[-1]:
        return False, [f'{name}: {verdict[-1].split(": ", 2)[-1]}'] + unknown, seconds
    tail = ['    ' + line for line in lines[-12:]]
    return False, [f'{name}: the simulation exited with code {code} and no verdict (log in {log})'] + tail, seconds


def run(args):
    levels = ['crs_lane', 'crs_top'] if args.level == 'all' else [args.level]
    if args.netlist and len(levels) != 1:
        print('FAIL a netlist needs --level crs_lane or crs_top')
        return 1
    build_root = Path(args.build).resolve()
    passed = failed = 0
    for level in levels:
        setting = LEVELS[level]
        reset = setting['minimum'] if args.reset is None else args.reset
        check = args.check_cycles or setting['check']
        view = 'netlist' if args.netlist else 'rtl'
        build = build_root / f'{level}_{view}'
        try:
            if args.netlist:
                netlists = [args.netlist] + ([args.lane_netlist] if args.lane_netlist else [])
                build.mkdir(parents=True, exist_ok=True)
                files = gate_files(level, netlists, build)
            else:
                files = rtl_files(level)
        except scan_shift.CheckError as error:
            ok, lines, seconds = False, [f'{level} {view}: {error}'], 0.0
        else:
            ok, lines, seconds = simulate(level, view, files, reset, check, build, args.seed, args.timeout)
        if ok:
            passed += 1
        else:
            failed += 1
        print(f'{"PASS" if ok else "FAIL"} {lines[0]} ({seconds:.1f} s)')
        for line in lines[1:]:
            print(f'    {line}')
    print(f'four-state: {passed} passed, {failed} failed')
    return 1 if failed else 0


# a run without a reset must fail at both levels on some control output, and the netlist case
# keeps one control flop out of the reset, so it must fail on that output alone
SELF_TESTS = [
    ('crs_lane', None, 0, None),
    ('crs_top', None, 0, None),
    ('crs_lane', 'four_state_unreset_lane.v', 40, ['link_valid']),
]


def self_test(args):
    passed = failed = 0
    for number, (level, netlist, reset, expected) in enumerate(SELF_TESTS):
        setting = LEVELS[level]
        build = Path(args.build).resolve() / 'self_test' / f'{number}_{level}'
        name = f'{level} {netlist or "rtl"} with a reset of {reset}'
        try:
            if netlist:
                build.mkdir(parents=True, exist_ok=True)
                files = gate_files(level, [ROOT / 'tests' / 'cases' / netlist], build)
            else:
                files = rtl_files(level)
        except scan_shift.CheckError as error:
            ok, lines, seconds = False, [str(error)], 0.0
        else:
            ok, lines, seconds = simulate(level, 'netlist' if netlist else 'rtl', files, reset, setting['check'],
                                          build, args.seed, args.timeout)
        unknown = [line.split()[1] for line in lines if line.startswith('unknown ')]
        wanted = ', '.join(expected) + ' alone' if expected else 'unknown control outputs'
        if not ok and unknown and (expected is None or unknown == expected):
            passed += 1
            print(f'PASS self-test {name}: refused for {", ".join(unknown)} ({seconds:.1f} s)')
        else:
            failed += 1
            print(f'FAIL self-test {name}: expected a refusal for {wanted}')
        for line in lines:
            print(f'    {line}')
    print(f'four-state self-test: {passed} passed, {failed} failed')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description='Check that no control output is unknown after the reset.')
    parser.add_argument('--level', choices=['crs_lane', 'crs_top', 'all'], default='all')
    parser.add_argument('--netlist', help='gate netlist of the level, run in place of its RTL')
    parser.add_argument('--lane-netlist', help='lane netlist, for crs_top')
    parser.add_argument('--reset', type=int, help='reset length in cycles (lane) or ns (top), 0 to skip it')
    parser.add_argument('--check-cycles', type=int, help='core_clk cycles checked after the release')
    parser.add_argument('--build', default=str(ROOT / 'build' / 'four_state'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=600, help='seconds for each simulation')
    parser.add_argument('--self-test', action='store_true', help='require a failure without a reset')
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    return run(args)


if __name__ == '__main__':
    sys.exit(main())

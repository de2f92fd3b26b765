#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SIMULATOR = ROOT / 'tools' / 'simulator' / 'run.sh'
FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
KIT_MODELS = FLOW_HOME / 'platforms' / 'asap7' / 'verilog' / 'stdcell'
KIT_FILES = ['asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
             'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
             'asap7sc7p5t_SIMPLE_RVT_TT_201020.v']
PROJECT_MODELS = sorted((ROOT / 'sim' / 'macros').glob('*.v')) + sorted((ROOT / 'sim' / 'cells').glob('*.v'))

LANES = 7
PERIOD_NS = 10
MARGIN_CYCLES = 256

SCAN_FLOP = re.compile(r'^SDFH')
BUFFER = re.compile(r'^(BUFx|HB\d)')
INVERTER = re.compile(r'^(INVx|CKINV)')
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
VT_SUFFIX = re.compile(r'_ASAP7_75t_(L|R|SL)$')


class CheckError(Exception):
    pass


# structural netlist reader

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'skip':
            continue
        value = match.group()
        if kind == 'escaped':
            kind = 'name'
            if SIMPLE_NAME.match(value[1:]):
                value = value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        self.path = Path(path)
        try:
            self.text = self.path.read_text(errors='replace')
        except OSError as error:
            raise CheckError(f'cannot read netlist {path}: {error.strerror}')
        self.tokens = tokenize(self.text)
        self.position = 0

    def fail(self, message):
        index = min(self.position, len(self.tokens) - 1)
        offset = self.tokens[index][2] if self.tokens else 0
        line = self.text.count('\n', 0, offset) + 1
        raise CheckError(f'netlist {self.path} not parsed, line {line}: {message}')

    def peek(self):
        if self.position >= len(self.tokens):
            return ('end', '', len(self.text))
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if token[0] == 'end':
            self.fail('unexpected end of file')
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def name(self):
        kind, value, _ = self.peek()
        if kind != 'name':
            self.fail(f"expected a name, found '{value}'")
        self.position += 1
        return value

    def number(self):
        kind, value, _ = self.peek()
        if kind != 'number':
            self.fail(f"expected a number, found '{value}'")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != 'end':
            if self.take() != 'module':
                self.fail('expected module')
            module = self.module()
            found[module.name] = module
        if not found:
            raise CheckError(f'netlist {self.path} not parsed: no module')
        return found

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                module.ports.append(self.name())
                if self.peek()[1] != ')':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            word = self.take()
            if word == 'endmodule':
                return module
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration(module, word)
            elif word == 'assign':
                self.assignment(module)
            elif SIMPLE_NAME.match(word) or word.startswith('\\'):
                self.instance(module, word)
            else:
                self.fail(f"unexpected '{word}'")

    def declaration(self, module, word):
        if self.peek()[1] == 'wire':
            self.take()
        span = None
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.number()
            self.take(':')
            lsb = self.number()
            self.take(']')
            span = (msb, lsb)
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if word != 'wire':
                module.direction[name] = word
            if self.peek()[1] == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take('=')
            right = self.expression(module)
            if len(left) != len(right):
                self.fail(f'assignment of {len(right)} bits to {len(left)}')
            module.assigns.append((left, right))
            if self.peek()[1] == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def instance(self, module, cell):
        name = self.name()
        connections = {}
        self.take('(')
        while self.peek()[1] != ')':
            if self.peek()[1] != '.':
                self.fail(f'instance {plain(name)} has a connection by position')
            self.take('.')
            pin = self.name()
            self.take('(')
            connections[pin] = self.expression(module) if self.peek()[1] != ')' else []
            self.take(')')
            if self.peek()[1] != ')':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == '{':
            self.take('{')
            if self.peek()[0] == 'number' and self.tokens[self.position + 1][1] == '{':
                count = self.number()
                self.take('{')
                inner = self.expression(module)
                self.take('}')
                self.take('}')
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if kind == 'based':
            self.take()
            return constant_bits(value)
        if kind == 'name':
            name = self.name()
            if self.peek()[1] != '[':
                return module.bits(name)
            self.take('[')
            high = self.number()
            if self.peek()[1] == ':':
                self.take(':')
                low = self.number()
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        self.fail(f"unexpected '{value}' in an expression")


def constant_bits(text):
    text = text.replace(' ', '').replace('_', '')
    size, rest = text.split("'")
    rest = rest.lstrip('sS')
    base, digits = rest[0].lower(), rest[1:]
    width = {'b': 1, 'o': 3, 'h': 4}.get(base)
    if width is None:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = ''
        for digit in digits.lower():
            if digit in 'xz?':
                bits += ('z' if digit in 'z?' else 'x') * width
            else:
                bits += format(int(digit, 16), f'0{width}b')
    size = int(size) if size else 32
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in 'xz' else '0')
    return [f"'{bit}" for bit in bits]


# models and pin directions

MODEL_MODULE = re.compile(r'\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)\bendmodule', re.S)
BODY_DECLARATION = re.compile(r'\b(input|output|inout)\b([^;]*);')


def model_directions(paths):
    models = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', Path(path).read_text(errors='replace'), flags=re.S)
        for match in MODEL_MODULE.finditer(text):
            name, header, body = match.group(1), match.group(3) or '', match.group(4)
            pins = {}
            current = None
            for piece in header.split(','):
                words = re.findall(r'[A-Za-z_]\w*', re.sub(r'\[[^\]]*\]', '', piece))
                if not words:
                    continue
                if words[0] in ('input', 'output', 'inout'):
                    current = words[0]
                if current is not None:
                    pins[words[-1]] = current
            for direction, names in BODY_DECLARATION.findall(body):
                names = re.sub(r'\[[^\]]*\]|\b(wire|reg|logic)\b', '', names)
                for pin in re.findall(r'[A-Za-z_]\w*', names):
                    pins[pin] = direction
            models.setdefault(name, (pins, path))
    return models


def base_cell(cell):
    return VT_SUFFIX.sub('', cell)


def kit_name(cell):
    return VT_SUFFIX.sub('_ASAP7_75t_R', cell)


# connectivity and chain tracing

class Design:
    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.top = top
        self.nets = {name: Nets(module, self) for name, module in modules.items()}

    def pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: module.direction.get(port, 'input') for port in module.ports}
        if cell in self.models:
            return self.models[cell][0]
        if kit_name(cell) in self.models:
            return self.models[kit_name(cell)][0]
        return None


class Nets:
    def __init__(self, module, design):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.driver = {}
        self.conflicts = set()
        for port in module.ports:
            if module.direction.get(port) == 'input':
                for bit in module.bits(port):
                    self.drive(bit, ('port', bit))
        for index, (cell, name, connections) in enumerate(module.instances):
            pins = design.pins(cell) or {}
            for pin, bits in connections.items():
                if pins.get(pin) != 'output':
                    continue
                for position, bit in enumerate(bits):
                    self.drive(bit, ('instance', index, pin, position))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("'"):
                a, b = b, a
            self.parent[a] = b

    def drive(self, bit, source):
        root = self.find(bit)
        if root in self.driver and self.driver[root] != source:
            self.conflicts.add(root)
        self.driver.setdefault(root, source)

    def source(self, bit):
        if bit.startswith("'"):
            return ('constant', bit[1])
        root = self.find(bit)
        if root.startswith("'"):
            return ('constant', root[1])
        if root in self.conflicts:
            return ('conflict', root)
        return self.driver.get(root, ('undriven', root))


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.blocks = []
        self.clocks = set()
        self.error = None

    @property
    def inverting(self):
        return (len(self.flops) + self.inverters) % 2 == 1


def describe(source, module):
    kind = source[0]
    if kind == 'instance':
        cell, name, _ = module.instances[source[1]]
        return f'{cell} {plain(name)} pin {source[2]}'
    if kind == 'constant':
        return f"the constant {source[1]}"
    if kind == 'port':
        return f'port {source[1]}'
    if kind == 'conflict':
        return f'the net {plain(source[1])} with several drivers'
    return f'the undriven net {plain(source[1])}'


class Tracer:
    def __init__(self, design):
        self.design = design
        self.clock_cache = {}
        self.enable_cache = {}

    def follow(self, module_name, bit, through_gates):
        # walks back through buffers and inverters (and clock gates for a clock) to a port
        nets = self.design.nets[module_name]
        module = nets.module
        inverted = 0
        seen = set()
        while True:
            source = nets.source(bit)
            if source[0] == 'port':
                return source[1], inverted
            if source[0] != 'instance' or source[1] in seen:
                return None, describe(source, module)
            seen.add(source[1])
            cell, name, connections = module.instances[source[1]]
            base = base_cell(cell)
            if BUFFER.match(base) and source[2] == 'Y':
                bit = first(connections, 'A')
            elif INVERTER.match(base) and source[2] == 'Y':
                bit = first(connections, 'A')
                inverted ^= 1
            elif through_gates and base.startswith('ICG') and source[2] == 'GCLK':
                bit = first(connections, 'CLK')
            else:
                return None, describe(source, module)

    def clock(self, path, bit):
        # the clock port of the top module that reaches a pin inside the block path
        key = (tuple(path), bit)
        if key not in self.clock_cache:
            module_name = self.design.top if not path else path[-1][0]
            port, inverted = self.follow(module_name, bit, True)
            if port is None:
                result = f'clock from {inverted}'
            elif inverted:
                result = f'inverted clock {port}'
            elif path:
                parent = self.design.top if len(path) == 1 else path[-2][0]
                instance = self.design.modules[parent].instances[path[-1][1]]
                module = self.design.modules[module_name]
                bits = instance[2].get(plain(port).split('[')[0], [])
                offset = module.bits(port.split('[')[0]).index(port) if '[' in port else 0
                result = self.clock(path[:-1], bits[offset]) if bits else f'open clock pin {port}'
            else:
                result = plain(port)
            self.clock_cache[key] = result
        return self.clock_cache[key]

    def enable(self, module_name, bit):
        key = (module_name, bit)
        if key not in self.enable_cache:
            port, inverted = self.follow(module_name, bit, False)
            self.enable_cache[key] = port == 'scan_en' and inverted == 0
        return self.enable_cache[key]

    def chain(self, module_name, bit, path=()):
        chain = Chain(bit)
        nets = self.design.nets[module_name]
        module = nets.module
        net = f'scan_out[{index_of(bit)}]'
        seen = set()
        while True:
            source = nets.source(net)
            if source[0] == 'port':
                if source[1] != f'scan_in[{index_of(bit)}]':
                    chain.error = f'reaches {source[1]}, not scan_in[{index_of(bit)}]'
                return chain
            if source[0] != 'instance':
                chain.error = f'broken: scan path reaches {describe(source, module)}'
                return chain
            if source[1] in seen:
                chain.error = f'loops at {describe(source, module)}'
                return chain
            seen.add(source[1])
            cell, name, connections = module.instances[source[1]]
            base = base_cell(cell)
            pin = source[2]
            if SCAN_FLOP.match(base) and pin == 'QN':
                chain.flops.append(plain(name))
                chain.clocks.add(self.clock(path, first(connections, 'CLK')))
                if not self.enable(module_name, first(connections, 'SE')):
                    chain.error = f'{plain(name)} takes SE from elsewhere than scan_en'
                    return chain
                net = first(connections, 'SI')
            elif BUFFER.match(base) and pin == 'Y':
                chain.buffers += 1
                net = first(connections, 'A')
            elif INVERTER.match(base) and pin == 'Y':
                chain.inverters += 1
                net = first(connections, 'A')
            elif cell in self.design.modules and pin == 'scan_out':
                if not self.enable(module_name, first(connections, 'scan_en')):
                    chain.error = f'{plain(name)} takes scan_en from elsewhere than scan_en'
                    return chain
                index = self.design.modules[cell].bits('scan_out')[source[3]]
                inner = self.chain(cell, index.replace('scan_out', 'scan_in'), path + ((cell, source[1]),))
                if inner.error:
                    chain.error = f'inside {plain(name)} chain {index_of(index)}: {inner.error}'
                    return chain
                chain.blocks.append((plain(name), index_of(index), inner))
                chain.flops += [f'{plain(name)}/{flop}' for flop in inner.flops]
                chain.buffers += inner.buffers
                chain.inverters += inner.inverters
                chain.clocks |= inner.clocks
                position = self.design.modules[cell].bits('scan_in').index(index.replace('scan_out', 'scan_in'))
                inputs = connections.get('scan_in') or []
                if position >= len(inputs):
                    chain.error = f'{plain(name)} has no connection on its scan_in[{index_of(index)}]'
                    return chain
                net = inputs[position]
            else:
                chain.error = f'broken: scan path reaches {describe(source, module)}'
                return chain


def first(connections, pin):
    return (connections.get(pin) or ["'z"])[0]


def index_of(bit):
    return int(bit[bit.index('[') + 1:-1])


# expected layout of the chains

def expected_layout(level, width):
    layout = {}
    if level == 'crs_lane':
        for bit in range(width):
            layout[bit] = ('core_clk', None)
    else:
        for bit in range(4 * LANES):
            layout[bit] = ('core_clk', (f'g_lane[{bit // 4}].u_lane', bit % 4))
        for bit in range(4 * LANES, 4 * LANES + 4):
            layout[bit] = ('core_clk', None)
        layout[4 * LANES + 4] = ('ring_clk', None)
    return layout


STITCH_LINE = re.compile(r'scan: chain (\d+) on (\S+), (\d+) flops, (\S+) to (\S+)\s*$')


def read_text(path, what):
    try:
        return Path(path).read_text(errors='replace')
    except OSError as error:
        raise CheckError(f'cannot read {what} {path}: {error.strerror}')


def read_stitch_log(path):
    chains = {}
    for line in read_text(path, 'stitch log').splitlines():
        match = STITCH_LINE.search(line)
        if match:
            unescape = lambda name: name.replace('\\', '')
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)),
                                           unescape(match.group(4)), unescape(match.group(5)))
    if not chains:
        raise CheckError(f'stitch log {path} names no chain')
    return chains


def read_chain_file(path):
    # one line a chain: scan bit, clock, then its flops from scan_in on
    chains = {}
    for number, line in enumerate(read_text(path, 'chain file').splitlines(), 1):
        words = line.split()
        if len(words) < 3 or not words[0].isdigit():
            raise CheckError(f'chain file {path} line {number} not parsed')
        chains[int(words[0])] = (words[1], [word.replace('\\', '') for word in words[2:]])
    if not chains:
        raise CheckError(f'chain file {path} names no chain')
    return chains


def compare_order(chain, own, listed):
    # own flops in scan order (scan_in first) against the chain file, flop by flop
    clock, flops = listed
    problems = []
    if chain.clocks != {clock}:
        problems.append(f'clock {sorted(chain.clocks)} where the chain file has {clock}')
    if len(own) != len(flops):
        problems.append(f'{len(own)} flops where the chain file has {len(flops)}')
    else:
        for position, (found, expected) in enumerate(zip(own, flops)):
            if found != expected:
                problems.append(f'flop {position} is {found} where the chain file has {expected}')
                break
    return problems


def compare_log(chain, own, logged):
    # own flops in scan order (scan_in first) against the log's clock, count and ends
    clock, count, first, last = logged
    problems = []
    if len(own) != count:
        problems.append(f'{len(own)} flops where the stitch log has {count}')
    elif count and (own[0] != first or own[-1] != last):
        problems.append(f'ends {own[0]} .. {own[-1]} where the stitch log has {first} .. {last}')
    if chain.clocks != {clock}:
        problems.append(f'clock {sorted(chain.clocks)} where the stitch log has {clock}')
    return problems


# simulation

def write_wrappers(design, used, path):
    lines = ['// generated by scripts/scan_shift.py: other threshold voltages mapped on the kit models', '']
    missing = []
    for cell in sorted(used):
        if cell in design.models or cell in design.modules:
            continue
        if PHYSICAL_ONLY.match(base_cell(cell)):
            lines += [f'module {cell};', 'endmodule', '']
            continue
        kit = kit_name(cell)
        if kit not in design.models:
            missing.append(cell)
            continue
        pins = design.models[kit][0]
        names = list(pins)
        lines.append(f'module {cell} ({", ".join(names)});')
        for pin in names:
            lines.append(f'  {pins[pin]} {pin};')
        connections = ', '.join(f'.{pin}({pin})' for pin in names)
        lines.append(f'  {kit} u_cell ({connections});')
        lines += ['endmodule', '']
    if missing:
        raise CheckError(f'no simulation model for {", ".join(missing)}')
    path.write_text('\n'.join(lines))


def input_value(name):
    return "'1" if name.endswith('rst_n') or name.endswith('ready') else "'0"


def write_testbench(design, chains, domains, cycles, path, pattern_path):
    module = design.modules[design.top]
    width = len(module.bits('scan_in'))
    lines = ['// generated by scripts/scan_shift.py', '`timescale 1ns/1ps', '', 'module scan_shift_tb;', '']
    lines.append(f'  localparam int CYCLES = {cycles};')
    lines.append('')
    lines.append('  // clocks at the shift rate')
    for number, clock in enumerate(domains):
        lines.append(f'  logic {clock} = 1\'b0;')
        offset = PERIOD_NS / 2 + number * PERIOD_NS / 4
        lines.append(f'  initial begin #({offset:g}); forever #({PERIOD_NS / 2:g}) {clock} = ~{clock}; end')
    lines.append('')
    lines.append('  // ports')
    for port in module.ports:
        bits = len(module.bits(port))
        span = f'[{bits - 1}:0] ' if module.ranges.get(port) else ''
        if port in domains or port == 'scan_in':
            continue
        if module.direction.get(port) == 'output':
            lines.append(f'  wire {span}{port};')
        elif port in ('scan_en', 'scan_mode'):
            lines.append(f"  logic {port} = 1'b1;")
        else:
            lines.append(f'  logic {span}{port} = {input_value(port)};')
    lines.append(f'  logic [{width - 1}:0] pattern [0:CYCLES-1];')
    lines.append(f'  logic [{width - 1}:0] scan_in;')
    for clock in domains:
        lines.append(f"  logic [{width - 1}:0] {clock}_drive = '0;")
    masks = {}
    for clock in domains:
        mask = ['0'] * width
        for chain in chains:
            if chain.domain == clock:
                mask[width - 1 - chain.index] = '1'
        masks[clock] = ''.join(mask)
    terms = ' | '.join(f"({clock}_drive & {width}'b{masks[clock]})" for clock in domains)
    lines.append(f'  assign scan_in = {terms};')
    lines.append('')
    connections = ',\n'.join(f'    .{port}({port})' for port in module.ports)
    lines.append(f'  {design.top} dut (\n{connections}\n  );')
    lines.append('')
    lines.append(f'  initial $readmemb("{pattern_path}", pattern);')
    for clock in domains:
        lines.append('')
        lines.append(f'  // shift and sample on {clock}')
        lines.append(f'  int {clock}_cycle = 0;')
        lines.append(f'  always @(negedge {clock}) begin')
        lines.append(f'    if ({clock}_cycle < CYCLES) begin')
        lines.append(f'      $display("SCAN {clock} %0d %b", {clock}_cycle, scan_out);')
        lines.append(f'      {clock}_drive <= pattern[{clock}_cycle];')
        lines.append('    end')
        lines.append(f'    {clock}_cycle <= {clock}_cycle + 1;')
        if clock == domains[0]:
            lines.append(f'    if ({clock}_cycle == CYCLES + 1) begin')
            lines.append('      $display("SCAN done");')
            lines.append('      $finish;')
            lines.append('    end')
        lines.append('  end')
    lines += ['', 'endmodule', '']
    path.write_text('\n'.join(lines))


def run_logged(commands, log, timeout):
    start = time.time()
    code = 0
    with open(log, 'w') as out:
        for command in commands:
            left = timeout - (time.time() - start)
            try:
                code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=max(left, 1)).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f'simulation ran past {timeout} s (log in {log})')
            if code != 0:
                break
    return code, time.time() - start


def random_patterns(seed, width, cycles):
    generator = random.Random(seed)
    return [''.join(generator.choice('01') for _ in range(width)) for _ in range(cycles)]


def simulate(design, chains, netlists, build, seed, timeout, keep_work=False):
    ports = design.modules[design.top].ports
    domains = [clock for clock in ('core_clk', 'ring_clk') if clock in ports]
    if {chain.domain for chain in chains} - set(domains):
        raise CheckError(f'a chain is clocked by none of {", ".join(domains)}')
    cycles = max(len(chain.flops) for chain in chains) + MARGIN_CYCLES
    width = len(design.modules[design.top].bits('scan_in'))
    patterns = random_patterns(seed, width, cycles)
    build.mkdir(parents=True, exist_ok=True)
    (build / 'pattern.mem').write_text('\n'.join(patterns) + '\n')

    used = set()
    for module in design.modules.values():
        used |= {cell for cell, _, _ in module.instances}
    write_wrappers(design, used, build / 'cell_wrappers.v')
    write_testbench(design, chains, domains, cycles, build / 'scan_shift_tb.sv', build / 'pattern.mem')
    files = [KIT_MODELS / name for name in KIT_FILES] + PROJECT_MODELS
    files += [build / 'cell_wrappers.v'] + [Path(path).resolve() for path in netlists]
    files += [build / 'scan_shift_tb.sv']
    (build / 'files.f').write_text(''.join(f'{path}\n' for path in files))

    log = build / 'sim.log'
    command = [str(SIMULATOR), str(build / 'files.f'), 'scan_shift_tb', str(seed), str(build / 'sim')]
    code, seconds = run_logged([command], log, timeout)
    # a compiled netlist takes one to three gigabytes
    if not keep_work:
        shutil.rmtree(build / 'sim', ignore_errors=True)
    text = log.read_text(errors='replace')
    if code != 0 or 'SCAN done' not in text:
        tail = '\n'.join('    ' + line for line in text.splitlines()[-15:])
        raise CheckError(f'simulation failed with exit code {code} (log in {log}):\n{tail}')

    streams = {clock: [] for clock in domains}
    for line in text.splitlines():
        if line.startswith('SCAN ') and line != 'SCAN done':
            _, clock, cycle, bits = line.split()
            streams[clock].append(bits)
    for clock in domains:
        if len(streams[clock]) != cycles:
            raise CheckError(f'simulation gave {len(streams[clock])} samples on {clock}, {cycles} expected')
    for chain in chains:
        chain.sim_error = compare(chain, patterns, streams[chain.domain], width)
    return cycles, seconds


def compare(chain, patterns, samples, width):
    column = width - 1 - chain.index
    sent = ''.join(pattern[column] for pattern in patterns)
    seen = ''.join(sample[column] for sample in samples).lower()
    length = len(chain.flops)
    flip = str.maketrans('01', '10')
    expected = sent[:len(sent) - length]
    if chain.inverting:
        expected = expected.translate(flip)
    filled = seen[length:]
    unknown = [position for position, value in enumerate(filled) if value not in '01']
    if unknown:
        return f'{filled[unknown[0]].upper()} at scan_out[{chain.index}] in cycle {length + unknown[0]}, ' \
               f'{len(unknown)} unknown samples after the chain filled'
    if filled == expected:
        return None
    for delay in range(len(seen)):
        tail = seen[delay:]
        head = sent[:len(sent) - delay]
        if tail == head or tail == head.translate(flip):
            sense = 'inverting' if tail != head else 'non-inverting'
            traced = 'inverting' if chain.inverting else 'non-inverting'
            return f'observed a delay of {delay} cycles ({sense}) where the trace gives {length} ({traced})'
    first = next((position for position, (a, b) in enumerate(zip(filled, expected)) if a != b),
                 min(len(filled), len(expected)))
    return f'scan_out[{chain.index}] differs from the shifted pattern from cycle {length + first}'


# main

def load(level, netlists):
    modules = {}
    for path in netlists:
        for name, module in Reader(path).modules().items():
            if name in modules:
                raise CheckError(f'module {name} is defined twice')
            modules[name] = module
    if level not in modules:
        raise CheckError(f'no module {level} in {", ".join(map(str, netlists))}')
    if level == 'crs_top' and 'crs_lane' not in modules:
        raise CheckError('crs_top needs the lane netlist for its crs_lane instances (--lane-netlist)')
    models = model_directions([KIT_MODELS / name for name in KIT_FILES] + PROJECT_MODELS)
    design = Design(modules, models, level)
    missing = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if design.pins(cell) is None and not PHYSICAL_ONLY.match(base_cell(cell)):
                missing.add(cell)
    if missing:
        raise CheckError(f'no simulation model for {", ".join(sorted(missing))}')
    return design


def trace(design, level, args):
    top = design.modules[level]
    width = 4 if level == 'crs_lane' else 4 * LANES + 5
    for port, direction in (('scan_in', 'input'), ('scan_out', 'output')):
        if port not in top.ports or top.direction.get(port) != direction:
            raise CheckError(f'{level} has no {direction} port {port}')
        if len(top.bits(port)) != width:
            raise CheckError(f'{level} {port} has {len(top.bits(port))} bits, {width} expected')
    for port in ('scan_en', 'scan_mode'):
        if top.direction.get(port) != 'input':
            raise CheckError(f'{level} has no input port {port}')

    own_log = read_stitch_log(args.stitch_log) if args.stitch_log else None
    lane_log = read_stitch_log(args.lane_stitch_log) if args.lane_stitch_log else None
    own_file = read_chain_file(args.chains) if args.chains else None
    lane_file = read_chain_file(args.lane_chains) if args.lane_chains else None
    tracer = Tracer(design)
    layout = expected_layout(level, width)
    chains = []
    for index in range(width):
        chain = tracer.chain(level, f'scan_in[{index}]')
        chain.index = index
        clock, block = layout[index]
        chain.domain = clock
        problems = [chain.error] if chain.error else []
        if not chain.error:
            if chain.clocks != {clock}:
                problems.append(f'clocked by {", ".join(sorted(chain.clocks))}, {clock} expected')
            blocks = [(name, inner_index) for name, inner_index, _ in chain.blocks]
            if block is None and blocks:
                problems.append(f'passes through {blocks}, expected no block')
            if block is not None and blocks != [block]:
                problems.append(f'passes through {blocks or "no block"}, expected {block[0]} chain {block[1]}')
            if not chain.flops:
                problems.append('holds no flop')
            own = [flop for flop in reversed(chain.flops) if '/' not in flop]
            if own_log is not None and (own or index in own_log):
                logged = own_log.get(index)
                if logged is None:
                    problems.append(f'{len(own)} flops of {level} that the stitch log does not name')
                else:
                    problems += compare_log(chain, own, logged)
            if own_file is not None and (own or index in own_file):
                listed = own_file.get(index)
                if listed is None:
                    problems.append(f'{len(own)} flops of {level} that the chain file does not name')
                else:
                    problems += compare_order(chain, own, listed)
            if lane_file is not None and chain.blocks:
                name, inner_index, inner = chain.blocks[0]
                listed = lane_file.get(inner_index)
                if listed is None:
                    problems.append(f'lane chain {inner_index} is not in the lane chain file')
                else:
                    problems += [f'in {name}: {problem}'
                                 for problem in compare_order(inner, list(reversed(inner.flops)), listed)]
            if lane_log is not None and chain.blocks:
                name, inner_index, inner = chain.blocks[0]
                logged = lane_log.get(inner_index)
                inner_own = list(reversed(inner.flops))
                if logged is None:
                    problems.append(f'lane chain {inner_index} is not in the lane stitch log')
                else:
                    problems += [f'in {name}: {problem}' for problem in compare_log(inner, inner_own, logged)]
        chain.problems = problems
        chains.append(chain)
    return chains


def chain_text(chain):
    text = f'chain {chain.index} ({chain.domain}): {len(chain.flops)} flops'
    if chain.blocks:
        name, inner_index, inner = chain.blocks[0]
        text += f' ({len(chain.flops) - len(inner.flops)} own, {len(inner.flops)} in {name} chain {inner_index})'
    text += f', {chain.buffers} buffers, {chain.inverters} inverters, '
    text += 'inverting' if chain.inverting else 'non-inverting'
    return text


def run(args):
    level = args.level
    netlists = [args.netlist] + ([args.lane_netlist] if args.lane_netlist else [])
    start = time.time()
    design = load(level, netlists)
    chains = trace(design, level, args)
    print(f'scan shift {level}: {len(chains)} chains traced in {time.time() - start:.1f} s')
    good = [chain for chain in chains if not chain.problems]
    for chain in chains:
        chain.sim_error = None
    if args.trace_only:
        print('simulation skipped (--trace-only)')
    elif good:
        # one run with every lane copy in place
        build = Path(args.build).resolve()
        cycles, seconds = simulate(design, good, netlists, build, args.seed, args.timeout, args.keep_work)
        print(f'shifted {cycles} cycles through {len(good)} chains in {seconds:.1f} s '
              f'(seed {args.seed}, files in {build})', flush=True)

    failed = 0
    for chain in chains:
        problems = chain.problems + ([chain.sim_error] if chain.sim_error else [])
        if problems:
            failed += 1
            text = f'chain {chain.index}' if chain.error else chain_text(chain)
            print(f'FAIL {text}: {"; ".join(problems)}')
        else:
            print(f'{"TRACED" if args.trace_only else "PASS"} {chain_text(chain)}')
    if args.trace_only:
        print(f'scan shift {level}: {len(chains) - failed} traced, {failed} failed, none shifted')
    else:
        print(f'scan shift {level}: {len(chains) - failed} passed, {failed} failed')
    return 1 if failed else 0


TOP_LOGS = ['--stitch-log', 'scan_top_good.log', '--lane-stitch-log', 'scan_chains_good.log']
SELF_TESTS = [
    ('crs_lane', 'scan_chains_good.v', ['--stitch-log', 'scan_chains_good.log'], 0,
     'scan shift crs_lane: 4 passed, 0 failed'),
    ('crs_lane', 'scan_broken_chain.v', [], 1, 'FAIL chain 2: broken: scan path reaches TIELOx1_ASAP7_75t_L'),
    ('crs_lane', 'scan_gated_clock.v', [], 1, 'X at scan_out[1]'),
    ('crs_lane', 'scan_chains_good.v', ['--stitch-log', 'scan_wrong_length.log'], 1,
     '4 flops where the stitch log has 5'),
    ('crs_lane', 'scan_chains_good.v', ['--chains', 'scan_chains_good.txt'], 0,
     'scan shift crs_lane: 4 passed, 0 failed'),
    ('crs_lane', 'scan_chains_good.v', ['--chains', 'scan_chains_swapped.txt'], 1,
     'flop 1 is u_count.f01$_DFF_P_ where the chain file has u_count.f02$_DFF_P_'),
    ('crs_lane', 'scan_missing_port.v', [], 1, 'FAIL crs_lane has no output port scan_out'),
    ('crs_lane', 'scan_unparsed.v', [], 1, 'not parsed, line'),
    ('crs_top', 'scan_top_good.v', ['--lane-netlist', 'scan_chains_good.v'] + TOP_LOGS, 0,
     'scan shift crs_top: 33 passed, 0 failed'),
    ('crs_top', 'scan_top_good.v', ['--lane-netlist', 'scan_chains_good.v', '--chains', 'scan_top_good.txt',
                                    '--lane-chains', 'scan_chains_swapped.txt'], 1,
     'in g_lane[0].u_lane: flop 1 is u_count.f01$_DFF_P_'),
    ('crs_top', 'scan_top_swapped_lane.v', ['--lane-netlist', 'scan_chains_good.v'] + TOP_LOGS, 1,
     'FAIL chain 13: reaches scan_in[14], not scan_in[13]'),
    ('crs_top', 'scan_top_good.v', ['--lane-netlist', 'scan_gated_clock.v'] + TOP_LOGS, 1,
     'X at scan_out[25]'),
    ('crs_top', 'scan_top_good.v', TOP_LOGS, 1, 'crs_top needs the lane netlist'),
]


def self_test(args):
    cases = ROOT / 'tests' / 'cases'
    passed = failed = 0
    for number, (level, netlist, options, code, expected) in enumerate(SELF_TESTS):
        build = Path(args.build) / 'self_test' / f'{number:02d}_{Path(netlist).stem}'
        options = [str(cases / option) if option.endswith(('.log', '.v', '.txt')) else option for option in options]
        command = [sys.executable, __file__, '--level', level, '--netlist', str(cases / netlist),
                   '--build', str(build), '--seed', str(args.seed)] + options
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        name = f'{netlist} {" ".join(Path(option).name for option in options)}'.strip()
        if (result.returncode != 0) == (code != 0) and expected in output:
            passed += 1
            print(f'PASS self-test {name}: exit {result.returncode}, "{expected}"')
        else:
            failed += 1
            print(f'FAIL self-test {name}: exit {result.returncode}, expected {code} and "{expected}"')
            print('\n'.join('    ' + line for line in output.splitlines()[-12:]))
    print(f'scan shift self-test: {passed} passed, {failed} failed')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description='Trace and shift every scan chain of a gate netlist.')
    parser.add_argument('--level', choices=['crs_lane', 'crs_top'], default='crs_lane')
    parser.add_argument('--netlist', help='netlist of the level')
    parser.add_argument('--lane-netlist', help='lane netlist, for crs_top')
    parser.add_argument('--stitch-log', help='placement log with the level\'s "scan: chain" lines')
    parser.add_argument('--lane-stitch-log', help='the lane\'s placement log, for crs_top')
    parser.add_argument('--chains', help='chain file of the level, one line a chain with its flops in order')
    parser.add_argument('--lane-chains', help='the lane\'s chain file, for crs_top')
    parser.add_argument('--build', default=str(ROOT / 'build' / 'scan_shift'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=900, help='seconds for the simulation')
    parser.add_argument('--trace-only', action='store_true', help='trace the chains, do not simulate')
    parser.add_argument('--keep-work', action='store_true', help='keep the compiled simulation for a rerun')
    parser.add_argument('--self-test', action='store_true',
                        help='run the cases of tests/cases and expect their results')
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    if not args.netlist:
        parser.error('--netlist is required')
    try:
        return run(args)
    except CheckError as error:
        print(f'FAIL {error}')
        print(f'scan shift {args.level}: 0 passed, 1 failed')
        return 1


if __name__ == '__main__':
    sys.exit(main())

"""Strict readers of routed DEF wires and SPEF nets, and the MEASURE lines."""

import gzip
import re
import statistics
import sys


class MeasureError(Exception):
    pass


def fail(message):
    raise MeasureError(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# measure lines
# a line or token that a reader cannot place stops the script, so that no figure comes from a file
# read in part; the figure then reads none

class Report:
    def __init__(self):
        self.misses = []
        self.count = 0

    def measure(self, name, value, limit, passed):
        self.count += 1
        if isinstance(value, float):
            value = f"{value:.4g}"
        print(f"MEASURE {name} {value} {limit:g} {'PASS' if passed else 'FAIL'}")
        if not passed:
            self.misses.append(name)

    def at_least(self, name, value, limit):
        self.measure(name, value, limit, value >= limit)

    def at_most(self, name, value, limit):
        self.measure(name, value, limit, value <= limit)

    def above(self, name, value, limit):
        self.measure(name, value, limit, value > limit)

    def within(self, name, value, limit):
        self.measure(name, value, limit, abs(value) <= limit)

    def finish(self):
        if self.count == 0:
            fail("no figure was measured")
        if self.misses:
            print(f"missed: {' '.join(self.misses)}")
            return 1
        return 0


def run(main, name, limit):
    try:
        sys.exit(main())
    except MeasureError as error:
        print(f"{name}: cannot measure: {error}")
        print(f"MEASURE {name} none {limit:g} FAIL")
        sys.exit(2)


def median(values):
    if not values:
        fail("median of an empty set")
    return statistics.median(values)


# spef

SPEF_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
               "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}


class SpefNet:
    __slots__ = ("name", "total", "ground", "coupling", "resistance", "nodes")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.nodes = 0

    @property
    def capacitance(self):
        return self.ground + self.coupling


def read_spef(path):
    """Nets by plain name, with capacitance in fF and resistance in ohm."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    pin_cap_none = False
    section = None
    net = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            where = f"{path}:{number}"
            if key == "*C_UNIT" or key == "*R_UNIT":
                if len(words) != 3 or words[2].upper() not in SPEF_SCALE:
                    fail(f"unparsed unit line at {where}")
                scale = float(words[1]) * SPEF_SCALE[words[2].upper()]
                if key == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
                continue
            if key == "*DESIGN_FLOW":
                pin_cap_none = "PIN_CAP NONE" in line.upper()
                continue
            if key in SPEF_HEADER:
                continue
            if key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
                continue
            if key == "*D_NET":
                if net is not None or len(words) != 3:
                    fail(f"unparsed *D_NET at {where}")
                name = names.get(words[1], words[1])
                net = SpefNet(plain_name(name), float(words[2]) * cap_scale)
                section = None
                continue
            if key == "*R_NET":
                fail(f"reduced net at {where}: only detailed nets are read")
            if key == "*END":
                if net is None:
                    fail(f"*END outside a net at {where}")
                nets[net.name] = net
                net = None
                section = None
                continue
            if section == "*NAME_MAP" and net is None:
                if len(words) != 2 or not key.startswith("*"):
                    fail(f"unparsed name map line at {where}")
                names[key] = words[1]
                continue
            if section == "*PORTS" and net is None:
                if len(words) < 2:
                    fail(f"unparsed port line at {where}")
                continue
            if net is None:
                fail(f"unparsed line outside a net at {where}")
            if section == "*CONN":
                if key not in ("*I", "*P", "*N"):
                    fail(f"unparsed connection at {where}")
                continue
            if cap_scale is None or res_scale is None:
                fail(f"{path} gives no *C_UNIT or *R_UNIT before its nets")
            try:
                value = float(words[-1])
            except ValueError:
                fail(f"unparsed value at {where}")
            if section == "*CAP":
                if len(words) == 3:
                    net.ground += value * cap_scale
                    net.nodes += 1
                elif len(words) == 4:
                    net.coupling += value * cap_scale
                else:
                    fail(f"unparsed capacitance at {where}")
            elif section == "*RES":
                if len(words) != 4:
                    fail(f"unparsed resistance at {where}")
                net.resistance += value * res_scale
            elif section == "*INDUC":
                continue
            else:
                fail(f"unparsed line in a net at {where}")
    if net is not None:
        fail(f"{path} ends inside net {net.name}")
    if not nets:
        fail(f"{path} holds no net")
    if not pin_cap_none:
        fail(f"{path} does not say PIN_CAP NONE, so its totals may hold pin loads")
    return nets


# def

class DefNet:
    __slots__ = ("name", "use", "rule", "length", "vias", "patches", "pins")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.length = {}
        self.vias = {}
        self.patches = 0
        self.pins = []

    @property
    def total(self):
        return sum(self.length.values())

    def dominant(self):
        if not self.length:
            return None
        return max(sorted(self.length), key=lambda layer: self.length[layer])


NET_KEYS_WITH_VALUE = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL",
                       "SHIELDNET", "FREQUENCY", "NONDEFAULTRULE", "XTALK", "FIXEDBUMP"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def tokens_of(lines, path, start_number):
    for number, line in enumerate(lines, start_number):
        for token in line.split():
            yield number, token


class DefReader:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.via_cuts = {}
        self.via_layers = {}
        self.nets = {}
        self.direction = {}
        self.track_steps = {}

    def via_cut(self, name, number):
        if name in self.via_cuts:
            return self.via_cuts[name]
        found = re.match(r"(?i)^via(\d)(\d)(_|$)", name)
        if found:
            low, high = sorted(int(digit) for digit in found.group(1, 2))
            if high == low + 1:
                self.via_cuts[name] = f"V{low}"
                self.via_layers[name] = (f"M{low}", f"M{high}")
                return self.via_cuts[name]
        fail(f"via {name} at {self.path}:{number} has no known cut layer")

    def read(self):
        with open_text(self.path) as lines:
            number = 0
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    self.design = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    self.units = float(words[3])
                elif words[0] == "TRACKS":
                    self.read_tracks(words, number)
                elif words[0] == "VIAS":
                    number = self.read_vias(lines, number)
                elif words[0] == "NETS":
                    if self.units is None:
                        fail(f"{self.path} has no UNITS line before NETS")
                    self.read_nets(lines, number)
                    break
        if not self.nets:
            fail(f"{self.path} holds no NETS section")
        return self.nets

    def read_tracks(self, words, number):
        # TRACKS X|Y start DO count STEP step LAYER layer... ;
        if len(words) < 10 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
            fail(f"unparsed TRACKS at {self.path}:{number}")
        try:
            step = int(words[6])
        except ValueError:
            fail(f"unparsed TRACKS at {self.path}:{number}")
        for layer in words[8:]:
            if layer != ";":
                self.track_steps[layer] = min(step, self.track_steps.get(layer, step))

    def segment(self, net, layer, start, end):
        """Called for each wire of a net in DEF units; readers that keep shapes take it over."""

    def read_vias(self, lines, number):
        for number, line in enumerate(lines, number + 1):
            words = line.split()
            if words[:2] == ["END", "VIAS"]:
                return number
            if not words or words[0] != "-":
                continue
            name = words[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if layers:
                self.via_cuts[name] = layers.group(2)
                self.via_layers[name] = (layers.group(1), layers.group(3))
                continue
            rects = [layer for layer in re.findall(r"\+ RECT (\S+)", line)]
            cuts = sorted({layer for layer in rects if re.match(r"^V\d$", layer)})
            metals = sorted({layer for layer in rects if re.match(r"^M\d$", layer)})
            if len(cuts) != 1 or len(metals) != 2:
                fail(f"unparsed via {name} at {self.path}:{number}")
            self.via_cuts[name] = cuts[0]
            self.via_layers[name] = tuple(metals)
        fail(f"{self.path} ends inside VIAS")

    def read_nets(self, lines, start):
        stream = tokens_of(lines, self.path, start + 1)
        scale = 1.0 / self.units
        net = None
        for number, token in stream:
            if token == "END":
                number, token = next(stream, (number, None))
                if token != "NETS" or net is not None:
                    fail(f"unparsed end of NETS at {self.path}:{number}")
                return
            if net is None:
                if token != "-":
                    fail(f"unparsed token {token} at {self.path}:{number}")
                number, name = next(stream)
                net = DefNet(plain_name(name))
                continue
            if token == ";":
                self.nets[net.name] = net
                net = None
                continue
            if token == "(":
                words = []
                for number, token in stream:
                    if token == ")":
                        break
                    words.append(token)
                if len(words) < 2:
                    fail(f"unparsed connection in net {net.name} at {self.path}:{number}")
                net.pins.append((plain_name(words[0]), plain_name(words[1])))
                continue
            if token != "+":
                fail(f"unparsed token {token} in net {net.name} at {self.path}:{number}")
            number, key = next(stream)
            if key in WIRING:
                done = self.read_wiring(stream, net, scale)
                if done:
                    self.nets[net.name] = net
                    net = None
            elif key in NET_KEYS_WITH_VALUE:
                number, value = next(stream)
                if key == "USE":
                    net.use = value
                elif key == "NONDEFAULTRULE":
                    net.rule = value
            elif key == "PROPERTY":
                next(stream)
                next(stream)
            else:
                fail(f"unparsed net key {key} in net {net.name} at {self.path}:{number}")
        fail(f"{self.path} ends inside NETS")

    def read_wiring(self, stream, net, scale):
        """Adds up one ROUTED statement; returns True where it ended the net."""
        layer = None
        point = None
        expect_layer = True
        for number, token in stream:
            where = f"{self.path}:{number}"
            if expect_layer:
                layer = token
                point = None
                expect_layer = False
                continue
            if token in ("TAPER", "VIRTUAL_SKIP"):
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                next(stream)
                continue
            if token == "NEW":
                expect_layer = True
                continue
            if token == ";":
                return True
            if token == "+":
                fail(f"net key after wiring in net {net.name} at {where}: not read")
            if token == "(":
                values = []
                for number, token in stream:
                    if token == ")":
                        break
                    values.append(token)
                if len(values) not in (2, 3):
                    fail(f"unparsed point in net {net.name} at {where}")
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if values[1] == "*" and point else values[1]
                try:
                    x, y = float(x), float(y)
                except ValueError:
                    fail(f"unparsed point in net {net.name} at {where}")
                if point is not None:
                    across, along = abs(x - point[0]) * scale, abs(y - point[1]) * scale
                    net.length[layer] = net.length.get(layer, 0.0) + across + along
                    sums = self.direction.setdefault(layer, [0.0, 0.0])
                    sums[0] += across
                    sums[1] += along
                    self.segment(net, layer, point, (x, y))
                point = (x, y)
                continue
            if token == "RECT":
                values = []
                number, token = next(stream)
                for number, token in stream:
                    if token == ")":
                        break
                    values.append(token)
                if len(values) != 4:
                    fail(f"unparsed patch in net {net.name} at {where}")
                net.patches += 1
                continue
            if token == "VIRTUAL":
                number, token = next(stream)
                values = []
                for number, token in stream:
                    if token == ")":
                        break
                    values.append(token)
                point = (float(values[0]), float(values[1]))
                continue
            if point is None:
                fail(f"unparsed token {token} in net {net.name} at {where}")
            cut = self.via_cut(token, number)
            net.vias[cut] = net.vias.get(cut, 0) + 1
            low, high = self.via_layers[token]
            layer = high if layer == low else low
        fail(f"{self.path} ends inside a wire of net {net.name}")


def read_def(path, reader=None):
    return (reader or DefReader(path)).read()

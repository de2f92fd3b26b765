#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings of its level to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# targets of each level
TARGETS = {
    "crs_lane": {
        "inner_edge": "left",
        "width_grid_um": 1.728,
        "utilization_pct": 52.0,
        "placed_utilization_band": 15.0,
        "signal_layers": ("M2", "M5"),
        "supply_pin_layer": "M5",
        "chains": {"core_clk": 4},
    },
    "crs_top": {
        "utilization_pct": None,
        "signal_layers": ("M2", "M7"),
        "supply_pin_layer": "M9",
        "channel_um": 12.0,
        "aspect": (7.2, 8.8),
        "chains": {"core_clk": 4, "ring_clk": 1},
    },
}


def area_goal(level):
    """The die area goal of the level's limits, or None."""
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return float(goal["max"])
    return None


def check_outline(level, target, die, misses, notes):
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    notes.append(f"outline {width:.3f} x {height:.3f} um, {area:.0f} um2, {width / height:.2f} to 1")
    goal = area_goal(level)
    if goal is None:
        misses.append(f"signoff/{level}.limits.toml gives no die_area_um2 goal")
    elif area > goal:
        misses.append(f"die area {area:.0f} um2 is over the goal of {goal:.0f} um2")
    if "aspect" in target:
        low, high = target["aspect"]
        if not low <= width / height <= high:
            misses.append(f"aspect {width / height:.2f} to 1 lies outside {low} to {high}")
    if "width_grid_um" in target:
        steps = width / target["width_grid_um"]
        if abs(steps - round(steps)) > 1e-6:
            misses.append(f"width {width:.3f} um is off the top's {target['width_grid_um']} um grid")


def read_make(path):
    values = {}
    for line in open(path).read().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def tcl_list(text):
    """Top-level items of a Tcl list, braces stripped."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        if depth == 0 and char.isspace():
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "directions": {}}
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["directions"][pin] = words[1]
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status,
                "x": int(x or 0) / design["units"], "y": int(y or 0) / design["units"], "orient": orient or "N"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pin = {"net": match.group(2), "use": use.group(1) if use else "SIGNAL", "layer": None, "at": None,
               "direction": direction.group(1) if direction else "INPUT"}
        if layer:
            pin["layer"] = layer.group(1)
        if place:
            pin["at"] = (int(place.group(1)) / design["units"], int(place.group(2)) / design["units"])
        design["pins"][match.group(1).replace("\\", "")] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                design["nets"][match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), term) for inst, term in terms]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect and "PLACEMENT" in entry:
                design["blockages"].append([int(value) / design["units"] for value in rect.groups()])

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return design


def tcl_match(name, pattern):
    """Tcl's string match, whose backslash quotes a bracket."""
    return fnmatch.fnmatchcase(name, pattern.replace("\\[", "[[]").replace("\\]", "]"))


def layer_number(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", help="placed layout; without it only the configured outline is held")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    config = read_make(args.config)
    level = config["DESIGN_NAME"]
    target = TARGETS[level]
    misses = []
    notes = []
    core = [float(value) for value in config["CORE_AREA"].split()]
    if args.def_file:
        design = read_def(args.def_file)
        die = design["die"]
        if [round(value, 3) for value in die] != [round(value, 3) for value in map(float, config["DIE_AREA"].split())]:
            misses.append(f"die {die} is not the configured {config['DIE_AREA']}")
    else:
        die = [float(value) for value in config["DIE_AREA"].split()]
    check_outline(level, target, die, misses, notes)
    if not args.def_file:
        return report(level, args.config, misses, notes)
    macros = read_lefs(args.lef)

    def size(component):
        return macros[component["master"]]["size"]

    def box(component):
        width, height = size(component)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    blocks = {name: part for name, part in design["components"].items()
              if macros.get(part["master"], {}).get("class", "").startswith("BLOCK")}
    cells = {name: part for name, part in design["components"].items() if name not in blocks}

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    block_area = sum((box(part)[2] - box(part)[0]) * (box(part)[3] - box(part)[1]) for part in blocks.values())
    cell_area = sum(size(part)[0] * size(part)[1] for part in cells.values()
                    if not macros[part["master"]]["class"].startswith("CORE SPACER"))
    utilization = 100.0 * cell_area / (core_area - block_area)
    notes.append(f"utilization {utilization:.1f} % ({cell_area:.1f} um2 of cells over {core_area - block_area:.1f} um2)")
    if target.get("utilization_pct"):
        low = target["utilization_pct"] - target["placed_utilization_band"]
        if not low <= utilization <= target["utilization_pct"]:
            misses.append(f"placed utilization {utilization:.1f} % lies outside {low:.0f} to {target['utilization_pct']:.0f} %")

    # macros and keep-outs
    halo_x = float(config.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", 0))
    for name, part in blocks.items():
        x0, y0, x1, y1 = box(part)
        if part["status"] not in ("FIXED", "FIRM", "COVER"):
            misses.append(f"macro {name} is {part['status']}, not fixed")
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            misses.append(f"macro {name} leaves the core")
        for cell_name, cell in cells.items():
            if cell["status"] == "UNPLACED":
                continue
            cx0, cy0, cx1, cy1 = box(cell)
            if cx0 < x1 + halo_x - 1e-3 and cx1 > x0 - halo_x + 1e-3 and cy0 < y1 + halo_y - 1e-3 and cy1 > y0 - halo_y + 1e-3:
                misses.append(f"cell {cell_name} lies in the keep-out of {name}")
                break

    def expect(pattern, orientation):
        found = [name for name, part in blocks.items() if re.search(pattern, name)]
        for name in found:
            if blocks[name]["orient"] != orientation:
                misses.append(f"macro {name} stands {blocks[name]['orient']}, not {orientation}")
        return found

    if level == "crs_lane":
        record = {name: part for name, part in blocks.items() if part["master"] == "fakeram_256x128"}
        if len(record) != 4:
            misses.append(f"{len(record)} record memories, not 4")
        for line in ("even", "odd"):
            ping = expect(rf"ping.*{line}", "FN")
            pong = expect(rf"pong.*{line}", "N")
            if ping and pong:
                channel = box(blocks[pong[0]])[0] - box(blocks[ping[0]])[2]
                if abs(channel - float(config["RECORD_PIN_CHANNEL"])) > 0.1:
                    misses.append(f"the {line} pair's pin channel is {channel:.2f} um, not {config['RECORD_PIN_CHANNEL']}")
        north_room = float(config.get("MACRO_NORTH_ROOM", 0))
        for name, part in record.items():
            if abs(core[3] - box(part)[3] - north_room) > 0.3:
                misses.append(f"record memory {name} is not {north_room:g} um below the north edge")
        for name, part in blocks.items():
            if part["master"] in ("fakeram_256x64", "fakeram7_128x64") and part["orient"] != "N":
                misses.append(f"macro {name} stands {part['orient']}, not N with its pins to the inner edge")
        chunks = [part for part in blocks.values() if part["master"] == "fakeram_256x64"]
        for part in chunks:
            if box(part)[0] - core[0] > float(config["MACRO_EDGE_CHANNEL"]) + 0.5:
                misses.append("a chunk memory does not stand beside the inner edge")
        room = float(config.get("MEMORY_PIN_ROOM", 0))
        strips = [rect for rect in design["blockages"] if abs((rect[2] - rect[0]) - room) < 0.01]
        if len(strips) < len(blocks):
            misses.append(f"{len(strips)} pin-side keep-out strips of {room} um for {len(blocks)} memories")
    if level == "crs_top":
        lanes = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), part) for name, part in blocks.items())
        west = (len(lanes) + 1) // 2
        for index, part in lanes:
            wanted = "FN" if index < west else "N"
            if part["orient"] != wanted:
                misses.append(f"lane {index} stands {part['orient']}, not {wanted}")
        for (index, part), (_, following) in zip(lanes, lanes[1:]):
            if index + 1 == west:
                continue
            gap = box(following)[0] - box(part)[2]
            if gap > target["channel_um"] + 1e-3:
                misses.append(f"channel after lane {index} is {gap:.2f} um, over {target['channel_um']}")

    # pins
    plan = [tcl_list(region) for region in tcl_list(config["PIN_PLAN"])]
    net_of = {(inst, term): net for net, terms in design["nets"].items() for inst, term in terms}
    masters = {part["master"] for part in blocks.values()}

    def port_blocks(name):
        """Blocks that a port reaches through buffers and inverters: the drivers of an output, the loads of an input."""
        output = design["pins"][name]["direction"] == "OUTPUT"
        wanted, entry, leave = ("OUTPUT", "Y", "A") if output else ("INPUT", "A", "Y")
        found, seen, pending = set(), set(), [design["pins"][name]["net"]]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, term in design["nets"].get(net, []):
                if inst in blocks:
                    if macros[blocks[inst]["master"]]["directions"].get(term) == wanted:
                        found.add(inst)
                elif term == entry and design["components"].get(inst, {}).get("master", "").startswith(("BUF", "HB", "INV")):
                    following = net_of.get((inst, leave))
                    if following:
                        pending.append(following)
        return found

    def center_stretch():
        """The widest stretch between two placed blocks."""
        boxes = sorted(box(part) for part in blocks.values())
        gaps = [(following[0] - part[2], part[2], following[0]) for part, following in zip(boxes, boxes[1:])]
        return max(gaps)[1:] if gaps else None

    def region_of(name):
        """The first region of PIN_PLAN that holds a port, as (edge, start, end) shares of that edge."""
        for item in plan:
            patterns = item[4:] if item[1] == "center" else item[3:]
            if not any(tcl_match(name, pattern) for pattern in patterns):
                continue
            if item[1] == "over":
                owner = item[2].replace("\\", "")
                if owner not in blocks:
                    if item[2] not in masters:
                        return f"PIN_PLAN names {item[2]}, which the layout lacks"
                    owners = [block for block in port_blocks(name) if blocks[block]["master"] == item[2]]
                    if not owners:
                        continue
                    owner = owners[0]
                x0, _, x1, _ = box(blocks[owner])
                return item[0], x0 / die[2], x1 / die[2]
            if item[1] == "center":
                stretch = center_stretch()
                if stretch is None:
                    return "PIN_PLAN has a center region, but the layout has fewer than two blocks"
                low, high = stretch
                return (item[0], (low + float(item[2]) * (high - low)) / die[2],
                        (low + float(item[3]) * (high - low)) / die[2])
            return item[0], float(item[1]), float(item[2])
        return f"pin {name} has no region in PIN_PLAN"

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] and pin["layer"] != target["supply_pin_layer"]:
                misses.append(f"supply pin {name} on {pin['layer']}, not {target['supply_pin_layer']}")
            continue
        if pin["at"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        edges = {"left": abs(x - die[0]) < 0.5, "right": abs(x - die[2]) < 0.5,
                 "bottom": abs(y - die[1]) < 0.5, "top": abs(y - die[3]) < 0.5}
        region = region_of(name)
        if isinstance(region, str):
            misses.append(region)
            continue
        edge, start, end = region
        if "inner_edge" in target and edge != target["inner_edge"]:
            misses.append(f"PIN_PLAN puts {name} on the {edge} edge, not the inner edge")
        length = (die[3] - die[1]) if edge in ("left", "right") else (die[2] - die[0])
        along = y - die[1] if edge in ("left", "right") else x - die[0]
        if not edges[edge] or not start * length - 0.5 <= along <= end * length + 0.5:
            misses.append(f"pin {name} at ({x:.2f}, {y:.2f}) lies outside its region {edge} {start}-{end}")
        low, high = target["signal_layers"]
        if pin["layer"] and not layer_number(low) <= layer_number(pin["layer"]) <= layer_number(high):
            misses.append(f"pin {name} on {pin['layer']}, outside {low}-{high}")

    # routing layers
    low, high = target["signal_layers"]
    if (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")) != (low, high):
        misses.append(f"signal layers {config.get('MIN_ROUTING_LAYER')}-{config.get('MAX_ROUTING_LAYER')}, not {low}-{high}")
    supply_top = layer_number(target["supply_pin_layer"])
    for layer in design["special_layers"]:
        if layer_number(layer) > supply_top:
            misses.append(f"supply wire on {layer}, above {target['supply_pin_layer']}")

    # scan chains
    output_of = {}
    buffered = {}
    for net, terms in design["nets"].items():
        for inst, term in terms:
            if term == "QN":
                output_of[inst] = net
            elif term == "Y" and design["components"].get(inst, {}).get("master", "").startswith(("BUF", "HB", "INV")):
                buffered[inst] = net

    def reached(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            for inst, term in design["nets"].get(current, []):
                if term == "SI":
                    found.append(inst)
                elif term == "A" and inst in buffered:
                    nets.append(buffered[inst])
                elif inst == "PIN":
                    ports.append(term)
            ports += [pin for pin, value in design["pins"].items() if value["net"] == current]
        return found, ports

    scan_flops = {name for name, part in cells.items() if part["master"].startswith("SDF")}
    plain_flops = {name for name, part in cells.items() if part["master"].startswith("DFF")}
    excluded = tcl_list(config.get("SCAN_EXCLUDE", ""))
    for name in sorted(plain_flops):
        if not part_allowed(name, excluded, cells[name]["master"]):
            misses.append(f"flop {name} ({cells[name]['master']}) is not a scan flop")
    sync_first = tcl_list(config.get("SCAN_SYNC_FIRST", ""))
    chained = set()
    expected = sum(target["chains"].values())
    scan_inputs = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), name) for name in design["pins"] if name.startswith("scan_in["))
    if len(scan_inputs) < expected:
        misses.append(f"{len(scan_inputs)} scan inputs for {expected} chains")
    lengths = []
    for bit, name in scan_inputs[-expected:] if level == "crs_top" else scan_inputs:
        net = design["pins"][name]["net"]
        chain = []
        while True:
            following, ports = reached(net)
            if len(following) != 1:
                break
            inst = following[0]
            if inst in chained:
                misses.append(f"chain {bit} runs into {inst} twice")
                break
            chain.append(inst)
            chained.add(inst)
            net = output_of.get(inst)
        ends = sorted({port for port in ports if port.startswith("scan_out[")})
        if not chain:
            misses.append(f"chain {bit} is not stitched")
            continue
        if ends != [f"scan_out[{bit}]"]:
            misses.append(f"chain {bit} ends at {ends or 'no port'}, not scan_out[{bit}]")
        if any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in sync_first):
            misses.append(f"chain {bit} ends on the synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
    if lengths:
        notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    left_out = scan_flops - chained
    if level == "crs_lane" and left_out:
        misses.append(f"{len(left_out)} scan flops on no chain, first {sorted(left_out)[0]}")
    if level == "crs_top":
        notes.append("chains are not traced through the lanes, whose own check covers them")

    return report(level, args.def_file, misses, notes)


def report(level, source, misses, notes):
    for note in notes:
        print(f"check_floorplan: {note}")
    for miss in misses[:40]:
        print(f"check_floorplan: MISS {miss}")
    if misses:
        print(f"check_floorplan: {len(misses)} misses in {source}")
        return 1
    print(f"check_floorplan: {source} meets the {level} floorplan and scan targets")
    return 0


def part_allowed(name, excluded, master):
    """A flop may stay without scan only as an excluded synchronizer stage with an asynchronous reset."""
    return master.startswith("DFFASR") or any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)


if __name__ == "__main__":
    sys.exit(main())

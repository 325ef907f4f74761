#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : checks of one hand-off view
# ============================================================================
import argparse
import fnmatch
import re
import statistics
import sys

EPSILON = 0.0005


def fail(misses, text):
    print(f"miss: {text}")
    misses.append(text)


def finish(view, path, misses, listed=()):
    for text in listed:
        print(f"listed: {text}")
    if misses:
        print(f"check_handoff: {view} {path} FAILED, {len(misses)} misses")
        return 1
    print(f"check_handoff: {view} {path} ok" + (f", {len(listed)} listed" if listed else ""))
    return 0


# ============================================================================
# Readers
# ============================================================================

def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def bits(name, width):
    if width is None:
        return [name]
    low, high = sorted(width)
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"check_handoff: {path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    nets = set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
    for match in declaration.finditer(body):
        kind = match.group(1)
        width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        name = verilog_name(match.group(4))
        for bit in bits(name, width):
            if kind == "wire":
                nets.add(bit)
            else:
                ports[bit] = kind
    masters = {}
    connected = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(body):
        if match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        masters[verilog_name(match.group(2))] = match.group(1)
        for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            net = verilog_name(net)
            connected[net] = connected.get(net, 0) + 1
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
        for net in (verilog_name(left), verilog_name(right)):
            connected[net] = connected.get(net, 0) + 1
    return ports, nets, masters, connected


def read_def_pins(path):
    die = None
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                break
        current = None
        shapes = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                current = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = current
                shapes = []
            if "DIRECTION" in words:
                current["direction"] = words[words.index("DIRECTION") + 1]
            if "USE" in words:
                current["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER", 1)[1])]
                shapes.append((words[words.index("LAYER") + 1], numbers[-4:]))
            if "PLACED" in words or "FIXED" in words:
                key = "PLACED" if "PLACED" in words else "FIXED"
                at = words.index(key)
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if orient != "N":
                    raise SystemExit(f"check_handoff: pin {current['name']} placed {orient}, only N is read")
                for layer, (x0, y0, x1, y1) in shapes:
                    current["shapes"].append((layer, tuple(value / units for value in (x + x0, y + y0, x + x1, y + y1))))
                shapes = []
    return [value / units for value in die], pins


def read_lef(path, macro_name):
    macro = {"size": None, "pins": {}, "obs": {}}
    with open(path) as stream:
        lines = [line.split("#")[0].split() for line in stream]
    inside = False
    pin = None
    port = None
    layer = None
    in_obs = False
    for words in lines:
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro_name
            macro["found"] = macro.get("found") or inside
            continue
        if not inside:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT":
            port = {"class": "NONE", "shapes": []}
            pin["ports"].append(port)
        elif key == "CLASS" and port is not None:
            port["class"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif port is not None:
                port["shapes"].append((layer, rect))
        elif key == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif port is not None and len(words) == 1:
                port = None
            elif pin is not None and len(words) == 2:
                pin = None
            elif len(words) == 2 and words[1] == macro_name:
                inside = False
    return macro


def read_bumps(path):
    header = {}
    bumps = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) > 2 and words[1].endswith(("_um", "array")):
                    header[words[1]] = [float(value) for value in words[2:]]
                continue
            if len(words) == 5:
                bumps.append({"name": words[0], "x": float(words[1]), "y": float(words[2]), "net": words[3],
                              "use": words[4]})
    return header, bumps


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > EPSILON and \
        min(first[3], second[3]) - max(first[1], second[1]) > EPSILON


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def same_rect(first, second):
    return all(abs(a - b) < EPSILON for a, b in zip(first, second))


# ============================================================================
# LEF abstract
# ============================================================================

def check_lef(arguments):
    misses = []
    macro = read_lef(arguments.lef, arguments.top)
    if not macro.get("found"):
        fail(misses, f"no macro {arguments.top}")
        return finish("lef", arguments.lef, misses)
    die, def_pins = read_def_pins(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or abs(macro["size"][0] - width) > EPSILON or abs(macro["size"][1] - height) > EPSILON:
        fail(misses, f"size {macro['size']} where the layout is {width:.3f} x {height:.3f}")
    outline = (0.0, 0.0, width, height)
    keepout = None
    if arguments.bumps:
        keepout = tuple(read_bumps(arguments.bumps)[0]["keepout_um"])
    signal_layers = arguments.layers
    lef_pins = macro["pins"]

    # ---------------------------------------------------------------- signal pins against the layout
    pin_rects = {}
    for name, pin in sorted(def_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            fail(misses, f"port {name} is no pin")
            continue
        if lef_pin["direction"] != pin["direction"]:
            fail(misses, f"pin {name} is {lef_pin['direction']}, the layout's port {pin['direction']}")
        shapes = [shape for port in lef_pin["ports"] for shape in port["shapes"]]
        expected = [(layer, tuple(value - origin for value, origin in zip(rect, die[:2] * 2)))
                    for layer, rect in pin["shapes"]]
        for layer, rect in expected:
            if not any(layer == lef_layer and same_rect(rect, lef_rect) for lef_layer, lef_rect in shapes):
                fail(misses, f"pin {name} lacks its {layer} shape {rect}")
        for layer, rect in shapes:
            pin_rects.setdefault(layer, []).append((name, rect))
            if layer not in signal_layers:
                fail(misses, f"pin {name} on {layer}, outside {signal_layers[0]} to {signal_layers[-1]}")
            on_edge = rect[0] < EPSILON or rect[1] < EPSILON or rect[2] > width - EPSILON or rect[3] > height - EPSILON
            if not on_edge:
                fail(misses, f"pin {name} shape {rect} is not on the edge")
            if keepout and overlaps(rect, keepout):
                fail(misses, f"pin {name} lies in the keep-out")
    for name, pin in lef_pins.items():
        if pin["use"] == "SIGNAL" and name not in def_pins:
            fail(misses, f"pin {name} is no port of the layout")

    # ---------------------------------------------------------------- supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(net)
        if pin is None or pin["use"] != use:
            fail(misses, f"no {use} pin {net}")
            continue
        layers = {layer for port in pin["ports"] if port["class"] != "BUMP" for layer, _ in port["shapes"]}
        if arguments.supply_layer not in layers:
            fail(misses, f"pin {net} has no shape on {arguments.supply_layer}, where its straps are")
        top_layer = (signal_layers + arguments.power_layers)[-1]
        for layer in sorted(layers):
            if layer_order(layer) > layer_order(top_layer):
                fail(misses, f"pin {net} has shapes on {layer}, above {top_layer}")
        if arguments.bumps:
            header, bumps = read_bumps(arguments.bumps)
            pad = header["pad_um"][0]
            expected = [bump for bump in bumps if bump["net"] == net and bump["use"] == "supply"]
            found = [rect for port in pin["ports"] if port["class"] == "BUMP"
                     for layer, rect in port["shapes"] if layer == arguments.bump_layer]
            for bump in expected:
                rect = (bump["x"] - pad / 2, bump["y"] - pad / 2, bump["x"] + pad / 2, bump["y"] + pad / 2)
                if not any(same_rect(rect, shape) for shape in found):
                    fail(misses, f"pin {net} lacks bump {bump['name']}")
            if len(found) != len(expected):
                fail(misses, f"pin {net} has {len(found)} bump ports for {len(expected)} supply bumps")
            for rect in found:
                if keepout and overlaps(rect, keepout):
                    fail(misses, f"pin {net} has a bump port in the keep-out")

    # ---------------------------------------------------------------- obstructions
    free = area(outline) - (area(keepout) if keepout else 0.0)
    blocked_layers = signal_layers + arguments.power_layers
    for layer in blocked_layers:
        rects = macro["obs"].get(layer, [])
        supply = [rect for net in ("VDD", "VSS") if net in lef_pins for port in lef_pins[net]["ports"]
                  for shape_layer, rect in port["shapes"] if shape_layer == layer]
        covered = sum(area(rect) for rect in rects + supply)
        if covered < arguments.cover * free:
            fail(misses, f"{layer} obstructions cover {covered:.1f} of {free:.1f} um2")
        for rect in rects:
            if keepout and overlaps(rect, keepout):
                fail(misses, f"{layer} obstruction {rect} in the keep-out")
                break
        for name, rect in pin_rects.get(layer, []):
            if any(overlaps(rect, obs) for obs in rects):
                fail(misses, f"{layer} obstruction over pin {name}")
    for layer in macro["obs"]:
        if re.fullmatch(r"M\d+|V\d+|Pad", layer) and layer not in blocked_layers:
            fail(misses, f"obstruction on {layer}, which the level does not use")
    print(f"lef: {len(def_pins)} ports, {sum(len(rects) for rects in macro['obs'].values())} obstructions "
          f"on {len(macro['obs'])} layers")
    return finish("lef", arguments.lef, misses)


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(path):
    pins = {}
    current = None
    timing = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*(pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                current = {"direction": None, "arcs": [], "pg": match.group(1) == "pg_pin"}
                pins[match.group(2)] = current
                timing = None
                continue
            if current is None:
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and current["direction"] is None:
                current["direction"] = match.group(1)
            if re.match(r"\s*timing\s*\(", line):
                timing = {"type": "combinational", "related": None, "rise": None}
                current["arcs"].append(timing)
            if timing is not None:
                match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
                if match:
                    timing["type"] = match.group(1)
                match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line)
                if match:
                    timing["related"] = match.group(1)
                if re.match(r"\s*cell_rise\s*\(", line):
                    timing["want_rise"] = True
                match = re.match(r'\s*values\s*\(\s*"\s*([-0-9.eE+]+)', line)
                if match and timing.pop("want_rise", False):
                    timing["rise"] = float(match.group(1))
    return pins


CLOCK_ARCS = {"min_pulse_width", "minimum_period"}
INPUT_ARCS = {"setup_rising", "hold_rising", "recovery_rising", "removal_rising", "combinational"}
OUTPUT_ARCS = {"rising_edge", "falling_edge", "combinational"}


def check_liberty(arguments):
    misses = []
    listed = []
    ports, _, _, connected = read_netlist(arguments.netlist, arguments.top)
    directions = {"input": "input", "output": "output", "inout": "inout"}
    clock_to_output = {}
    for path in arguments.libs:
        corner = re.search(r"_(ss|tt|ff)\.lib$", path)
        if not corner:
            fail(misses, f"{path} names no corner")
            continue
        corner = corner.group(1)
        pins = read_liberty(path)
        signal = {name: pin for name, pin in pins.items() if not pin["pg"]}
        for name, kind in sorted(ports.items()):
            pin = signal.get(name)
            if pin is None:
                fail(misses, f"{corner}: port {name} is no pin")
                continue
            if pin["direction"] != directions[kind]:
                fail(misses, f"{corner}: pin {name} is {pin['direction']}, the netlist's port {kind}")
            if name not in connected or name in arguments.held:
                continue
            types = {arc["type"] for arc in pin["arcs"]}
            if name == arguments.clock:
                needed = CLOCK_ARCS
            elif kind == "input":
                needed = INPUT_ARCS
            else:
                needed = OUTPUT_ARCS
            if not needed & types:
                text = f"{corner}: port {name} has no arc"
                if name in arguments.listed:
                    listed.append(text)
                else:
                    fail(misses, text)
            if kind == "output":
                delays = [arc["rise"] for arc in pin["arcs"] if arc["type"] == "rising_edge" and arc["rise"] is not None]
                if delays:
                    clock_to_output.setdefault(corner, []).append(max(delays))
        for name in signal:
            if name not in ports:
                fail(misses, f"{corner}: pin {name} is no port of the netlist")
        timed = sum(1 for pin in signal.values() if pin["arcs"])
        print(f"liberty {corner}: {len(signal)} pins, {timed} with arcs")

    # ---------------------------------------------------------------- corners in order
    # A view written with several corners loaded takes the slow clock to
    # output at every corner, so the medians must fall from SS to FF.
    medians = {corner: statistics.median(values) for corner, values in clock_to_output.items()}
    for corner, median in medians.items():
        print(f"liberty {corner}: median clock to output {median:.1f} ps")
    order = [corner for corner in ("ss", "tt", "ff") if corner in medians]
    for slower, faster in zip(order, order[1:]):
        if medians[faster] >= medians[slower]:
            fail(misses, f"clock to output at {faster} ({medians[faster]:.1f} ps) is not below {slower} "
                         f"({medians[slower]:.1f} ps)")
    return finish("liberty", " ".join(arguments.libs), misses, listed)


# ============================================================================
# SPEF
# ============================================================================

def check_spef(arguments):
    misses = []
    ports, nets, _, connected = read_netlist(arguments.netlist, arguments.top)
    names = {}
    spef_nets = set()
    design = None
    with open(arguments.spef) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                spef_nets.add(names.get(token, token).replace("\\", ""))
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*") and not spef_nets and re.match(r"\*\d+\s", line):
                token, name = line.split(None, 1)
                names[token] = name.strip()
    if design != arguments.top:
        fail(misses, f"design {design} where the netlist is {arguments.top}")
    # A net with one pin and no port has no wire, so it needs no parasitics.
    wanted = {name for name in nets | set(ports) if connected.get(name, 0) + (name in ports) >= 2}
    missing = sorted(wanted - spef_nets)
    for name in missing[:20]:
        fail(misses, f"net {name} has no parasitics")
    if len(missing) > 20:
        fail(misses, f"{len(missing) - 20} more nets have no parasitics")
    extra = spef_nets - nets - set(ports)
    for name in sorted(extra)[:20]:
        fail(misses, f"parasitics of {name}, which is no net of the netlist")
    print(f"spef: {len(spef_nets)} nets, {len(wanted)} in the netlist")
    return finish("spef", arguments.spef, misses)


# ============================================================================
# Netlist
# ============================================================================

def check_netlist(arguments):
    import klayout.db as db

    misses = []
    ports, _, masters, _ = read_netlist(arguments.netlist, arguments.top)
    _, def_pins = read_def_pins(arguments.def_file)
    signal = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal - set(ports)):
        fail(misses, f"the layout's port {name} is no port of the netlist")
    for name in sorted(set(ports) - signal):
        fail(misses, f"port {name} is no port of the layout")
    layout = db.Layout()
    layout.read(arguments.gds)
    cells = {cell.name for cell in layout.each_cell()}
    used = sorted(set(masters.values()))
    for master in used:
        if master not in cells:
            fail(misses, f"cell {master} is not in the GDS")
    print(f"netlist: {len(ports)} ports, {len(masters)} instances of {len(used)} cells")
    return finish("netlist", arguments.netlist, misses)


# ============================================================================
# GDS
# ============================================================================

def check_gds(arguments):
    import klayout.db as db

    misses = []
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(misses, f"top cells {tops} where {arguments.top} alone is wanted")
        return finish("gds", arguments.gds, misses)
    top = layout.cell(arguments.top)
    box = top.dbbox()
    die, _ = read_def_pins(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    overhang = max(-box.left, -box.bottom, box.right - width, box.top - height)
    inside = max(box.left, box.bottom, width - box.right, height - box.top)
    if inside > EPSILON or overhang > arguments.overhang + EPSILON:
        fail(misses, f"outline {box} where the die is 0 0 {width} {height}, "
                     f"{arguments.overhang} um of overhang allowed")
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty):
                empty.append(cell.name)
            else:
                fail(misses, f"cell {cell.name} is empty")
    for rule in arguments.block:
        name, count = rule.split("=")
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for instance in top.each_inst()
                                            if instance.cell_index == cell.cell_index())
        if placed != int(count):
            fail(misses, f"{placed} copies of {name} where {count} are placed")
    print(f"gds: outline {box}, {max(overhang, 0.0):.3f} um past the die, {len(list(top.called_cells()))} cells "
          f"below {arguments.top}, empty by design: {sorted(empty)}")
    return finish("gds", arguments.gds, misses)


# ============================================================================
# Bump map
# ============================================================================

def check_bumps(arguments):
    misses = []
    header, bumps = read_bumps(arguments.bumps)
    die, _ = read_def_pins(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    if any(abs(a - b) > EPSILON for a, b in zip(header.get("die_um", []), (width, height))):
        fail(misses, f"die {header.get('die_um')} where the layout is {width:.3f} x {height:.3f}")
    columns, rows = (int(value) for value in header["array"])
    if len(bumps) != columns * rows:
        fail(misses, f"{len(bumps)} bumps for a {columns} x {rows} array")
    pad = header["pad_um"][0]
    keepout = header["keepout_um"]
    pitch = header["pitch_um"][0]
    first_x = min(bump["x"] for bump in bumps)
    first_y = min(bump["y"] for bump in bumps)
    for bump in bumps:
        rect = (bump["x"] - pad / 2, bump["y"] - pad / 2, bump["x"] + pad / 2, bump["y"] + pad / 2)
        if rect[0] < -EPSILON or rect[1] < -EPSILON or rect[2] > width + EPSILON or rect[3] > height + EPSILON:
            fail(misses, f"bump {bump['name']} reaches out of the die")
        in_keepout = overlaps(rect, keepout)
        if in_keepout != (bump["use"] == "fuse"):
            fail(misses, f"bump {bump['name']} is {bump['use']} but {'in' if in_keepout else 'out of'} the keep-out")
        column = round((bump["x"] - first_x) / pitch)
        row = round((bump["y"] - first_y) / pitch)
        if bump["net"] != ("VDD" if (column + row) % 2 == 0 else "VSS"):
            fail(misses, f"bump {bump['name']} is {bump['net']}, off the checkerboard")
    uses = {use: sum(1 for bump in bumps if bump["use"] == use) for use in ("supply", "fuse")}
    print(f"bumps: {len(bumps)} bumps, {uses['supply']} supply, {uses['fuse']} fuse")
    return finish("bumps", arguments.bumps, misses)


# ============================================================================
# SDC, from the log of its reading
# ============================================================================

def check_sdc(arguments):
    misses = []
    reading = False
    summary = None
    with open(arguments.log) as stream:
        for line in stream:
            line = line.rstrip()
            if line.startswith("check_sdc: reading"):
                reading = True
            elif line.startswith("check_sdc: ") and reading:
                summary = line
            elif reading and re.match(r"(\[?warning|\[?error)", line, re.I):
                fail(misses, line)
    if not reading or summary is None:
        fail(misses, "the SDC was not read to its end")
    else:
        print(summary)
    return finish("sdc", arguments.log, misses)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks one hand-off view of a level.")
    views = parser.add_subparsers(dest="view", required=True)

    lef = views.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("--layers", nargs="+", required=True)
    lef.add_argument("--power-layers", nargs="*", default=[])
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--bumps")
    lef.add_argument("--bump-layer", default="Pad")
    lef.add_argument("--cover", type=float, default=0.99)

    liberty = views.add_parser("liberty")
    liberty.add_argument("libs", nargs="+")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--top", required=True)
    liberty.add_argument("--clock", required=True)
    liberty.add_argument("--held", nargs="*", default=[])
    liberty.add_argument("--listed", nargs="*", default=[])

    spef = views.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--top", required=True)

    netlist = views.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--gds", required=True)

    gds = views.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--empty", nargs="*", default=[])
    gds.add_argument("--block", nargs="*", default=[])
    gds.add_argument("--overhang", type=float, default=0.0)

    bumps = views.add_parser("bumps")
    bumps.add_argument("bumps")
    bumps.add_argument("--def", dest="def_file", required=True)

    sdc = views.add_parser("sdc")
    sdc.add_argument("log")

    arguments = parser.parse_args()
    checks = {"lef": check_lef, "liberty": check_liberty, "spef": check_spef, "netlist": check_netlist,
              "gds": check_gds, "bumps": check_bumps, "sdc": check_sdc}
    return checks[arguments.view](arguments)


if __name__ == "__main__":
    sys.exit(main())

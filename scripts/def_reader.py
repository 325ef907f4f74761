# ============================================================================
# def_reader.py : strict reader of a DEF's die, pins and grid
# ============================================================================
import hashlib
import re
from collections import defaultdict


class DefError(Exception):
    pass


NUMBER = r"(-?\d+)"
POINT = rf"\( {NUMBER} {NUMBER} \)"
END_POINT = r"\( (-?\d+|\*) (-?\d+|\*) \)"

UNITS = re.compile(rf"^UNITS DISTANCE MICRONS {NUMBER} ;$")
DIEAREA = re.compile(rf"^DIEAREA {POINT} {POINT} ;$")
SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")
TRACKS = re.compile(rf"^TRACKS ([XY]) {NUMBER} DO (\d+) STEP (\d+) LAYER (\S+) ;$")
HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|ROW|GCELLGRID|TECHNOLOGY|PROPERTYDEFINITIONS) ")

COMPONENT = re.compile(rf"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (FIXED|PLACED|COVER) {POINT} (\S+) ;$")
UNPLACED = re.compile(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ UNPLACED)? ;$")

PIN_HEAD = re.compile(r"^\s+- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (INPUT|OUTPUT|INOUT) \+ USE (SIGNAL|POWER|GROUND|CLOCK)$")
PIN_PORT = re.compile(r"^\s+\+ PORT$")
PIN_LAYER = re.compile(rf"^\s+\+ LAYER (\S+) {POINT} {POINT}$")
PIN_PLACE = re.compile(rf"^\s+\+ (PLACED|FIXED) {POINT} (N|S|E|W|FN|FS|FE|FW) ;$")

BLOCKAGE_LAYER = re.compile(rf"^\s+- LAYER (\S+) RECT {POINT} {POINT} ;$")
BLOCKAGE_PLACEMENT = re.compile(rf"^\s+- PLACEMENT RECT {POINT} {POINT} ;$")

NET_HEAD = re.compile(r"^\s+- (\S+) \( PIN \S+ \) \( \* \S+ \) \+ USE (POWER|GROUND)$")
NET_WIRE = re.compile(rf"^\s+(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN|DRCFILL|RING|COREWIRE) {POINT} {END_POINT}( ;)?$")
NET_VIA = re.compile(rf"^\s+(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN|DRCFILL|RING|COREWIRE) {POINT} (\S+)( ;)?$")

SIGNAL_HEAD = re.compile(r"^\s+- \S+( \( .*)?$")
SIGNAL_PINS = re.compile(r"^\s+\( .*$")
SIGNAL_ROUTE = re.compile(r"^\s+(?:\+ ROUTED|NEW) (\S+) (?:TAPER |TAPERRULE \S+ |STYLE \d+ )?\( .*$")
SIGNAL_WIRE = re.compile(r"\) \( (-?\d+|\*) (-?\d+|\*)")


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path, masters=(), signal_layers=False):
    """Die, tracks, the components of the given masters, pins, blockages,
    special wires and, if asked, the count of signal wires on each layer.
    Any line of those sections that is not understood stops the
    reader with its line number."""
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    design = {"units": None, "die": None, "tracks": [], "components": [], "pins": [],
              "blockages": [], "wires": [], "vias": 0, "counts": {}, "signal_wires": defaultdict(int)}
    section = None
    skipping = False
    pin = None
    net = None

    def fail(number, line, why="unparsed line"):
        raise DefError(f"{path}:{number}: {why}: {line.strip()[:120]}")

    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue

            if section is not None:
                if line == f"END {section}":
                    if section == "PINS" and pin is not None:
                        fail(number, line, "pin without a place")
                    section = None
                    skipping = False
                    continue
                if skipping:
                    continue

                if section == "COMPONENTS":
                    match = COMPONENT.match(line)
                    if match:
                        name, master = match.group(1), match.group(2)
                        if master in masters:
                            design["components"].append({
                                "name": name, "master": master, "status": match.group(3),
                                "x": int(match.group(4)), "y": int(match.group(5)),
                                "orient": match.group(6)})
                    elif not UNPLACED.match(line):
                        fail(number, line)

                elif section == "PINS":
                    head = PIN_HEAD.match(line)
                    if head:
                        if pin is not None:
                            fail(number, line, "pin without a place")
                        pin = {"name": head.group(1), "net": head.group(2), "direction": head.group(4),
                               "use": head.group(5), "shapes": []}
                        continue
                    if pin is None:
                        fail(number, line)
                    if PIN_PORT.match(line):
                        continue
                    shape = PIN_LAYER.match(line)
                    if shape:
                        pin["shapes"].append((shape.group(1),) + tuple(int(shape.group(i)) for i in range(2, 6)))
                        continue
                    place = PIN_PLACE.match(line)
                    if place:
                        if not pin["shapes"]:
                            fail(number, line, "pin without a shape")
                        pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
                        pin["orient"] = place.group(4)
                        design["pins"].append(pin)
                        pin = None
                        continue
                    fail(number, line)

                elif section == "BLOCKAGES":
                    match = BLOCKAGE_LAYER.match(line)
                    if match:
                        design["blockages"].append((match.group(1),) + tuple(int(match.group(i)) for i in range(2, 6)))
                        continue
                    match = BLOCKAGE_PLACEMENT.match(line)
                    if match:
                        design["blockages"].append(("PLACEMENT",) + tuple(int(match.group(i)) for i in range(1, 5)))
                        continue
                    fail(number, line)

                elif section == "SPECIALNETS":
                    head = NET_HEAD.match(line)
                    if head:
                        net = head.group(1)
                        continue
                    if net is None:
                        fail(number, line)
                    wire = NET_WIRE.match(line)
                    if wire:
                        x0, y0 = int(wire.group(4)), int(wire.group(5))
                        x1 = x0 if wire.group(6) == "*" else int(wire.group(6))
                        y1 = y0 if wire.group(7) == "*" else int(wire.group(7))
                        design["wires"].append({"net": net, "layer": wire.group(1), "width": int(wire.group(2)),
                                                "shape": wire.group(3), "x0": min(x0, x1), "y0": min(y0, y1),
                                                "x1": max(x0, x1), "y1": max(y0, y1)})
                    elif NET_VIA.match(line):
                        design["vias"] += 1
                    else:
                        fail(number, line)
                    if line.endswith(";"):
                        net = None

                elif section == "NETS":
                    route = SIGNAL_ROUTE.match(line)
                    if route:
                        if SIGNAL_WIRE.search(line):
                            design["signal_wires"][route.group(1)] += 1
                    elif not (SIGNAL_HEAD.match(line) or SIGNAL_PINS.match(line)):
                        fail(number, line)
                continue

            if line == "END DESIGN":
                break
            match = SECTION.match(line)
            if match:
                section = match.group(1)
                design["counts"][section] = int(match.group(2))
                wanted = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"} | ({"NETS"} if signal_layers else set())
                skipping = section not in wanted
                continue
            match = UNITS.match(line)
            if match:
                design["units"] = int(match.group(1))
                continue
            match = DIEAREA.match(line)
            if match:
                design["die"] = tuple(int(match.group(i)) for i in range(1, 5))
                continue
            match = TRACKS.match(line)
            if match:
                design["tracks"].append({"axis": match.group(1), "start": int(match.group(2)),
                                         "count": int(match.group(3)), "step": int(match.group(4)),
                                         "layer": match.group(5)})
                continue
            if HEADER.match(line):
                continue
            fail(number, line)

    if section is not None:
        raise DefError(f"{path}: ends inside {section}")
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if "PINS" not in design["counts"] or len(design["pins"]) != design["counts"]["PINS"]:
        raise DefError(f"{path}: {len(design['pins'])} pins read, the PINS section declares "
                       f"{design['counts'].get('PINS')}")
    return design


def track_pitch(design, layer, axis):
    steps = {track["step"] for track in design["tracks"] if track["layer"] == layer and track["axis"] == axis}
    if len(steps) != 1:
        raise DefError(f"layer {layer} has {len(steps)} track steps on {axis}")
    return steps.pop()

#!/usr/bin/env python3
# ============================================================================
# pin_map.py : pin map of the top by edge, from its DEF
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

import def_reader
from doc_tables import rst_table, generated_block

HOSTS = 16
SLICES = 6
KEEPOUT_UM = 60.0
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def um(value, units):
    return value / units


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    box = [(pin["x"] + shape[1], pin["y"] + shape[2], pin["x"] + shape[3], pin["y"] + shape[4])
           for shape in pin["shapes"]]
    touches = []
    if any(b[3] == y1 for b in box):
        touches.append("north")
    if any(b[1] == y0 for b in box):
        touches.append("south")
    if any(b[0] == x0 for b in box):
        touches.append("west")
    if any(b[2] == x1 for b in box):
        touches.append("east")
    return touches


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def unit_of(pin, widths, units):
    base, index = split_bit(pin["name"])
    if widths[base] % units:
        raise def_reader.DefError(f"{base} is {widths[base]} bits wide, not a multiple of {units}")
    return index // (widths[base] // units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True)
    parser.add_argument("--tables", required=True, help="generated rst blocks")
    parser.add_argument("--pins", required=True, help="full pin list, tab separated")
    args = parser.parse_args()

    design = def_reader.read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    keepout_x = die[2] - KEEPOUT_UM * units
    keepout_y = die[3] - KEEPOUT_UM * units
    errors = []

    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    widths = defaultdict(int)
    for pin in signals:
        widths[split_bit(pin["name"])[0]] += 1

    # ---------------------------------------------------------------- edges
    by_edge = defaultdict(list)
    for pin in signals:
        touches = edge_of(pin, die)
        if len(touches) != 1:
            errors.append(f"{pin['name']} touches {len(touches)} die edges")
            continue
        edge = touches[0]
        pin["edge"] = edge
        by_edge[edge].append(pin)
        for layer, bx0, by0, bx1, by1 in pin["shapes"]:
            if pin["x"] + bx1 > keepout_x and pin["y"] + by1 > keepout_y:
                errors.append(f"{pin['name']} reaches into the keep-out")
        name = pin["name"]
        wanted = "north" if name.startswith("host_") else "south" if name.startswith("mc_") else "west"
        if edge != wanted:
            errors.append(f"{name} is on the {edge} edge, not the {wanted}")
    if by_edge.get("east"):
        errors.append(f"{len(by_edge['east'])} pins on the east edge")

    def along(pin):
        return pin["x"] if pin["edge"] in ("north", "south") else pin["y"]

    edge_rows = []
    for edge, ports in (("north", "``host_*``"), ("south", "``mc_*``"),
                        ("west", "``dedup_*``, ``axi_*``, clock, resets, test, scan")):
        pins = by_edge.get(edge, [])
        if not pins:
            errors.append(f"no pins on the {edge} edge")
            continue
        layers = sorted({shape[0] for pin in pins for shape in pin["shapes"]})
        sizes = sorted({(shape[3] - shape[1], shape[4] - shape[2]) for pin in pins for shape in pin["shapes"]})
        if len(layers) != 1 or len(sizes) != 1:
            errors.append(f"{edge} edge pins use layers {layers} and sizes {sizes}")
        axis = "X" if edge in ("north", "south") else "Y"
        track = def_reader.track_pitch(design, layers[0], axis)
        spots = sorted(along(pin) for pin in pins)
        least = min(b - a for a, b in zip(spots, spots[1:]))
        if least % track:
            errors.append(f"{edge} edge pins are {least} apart, off the {layers[0]} track of {track}")
        width, height = sizes[0]
        edge_rows.append([edge, f"{len(pins):,}", layers[0],
                          f"{um(width, units):.3f} x {um(height, units):.3f}",
                          f"{um(spots[0], units):.3f} to {um(spots[-1], units):.3f}",
                          f"{um(least, units):.3f} ({least // track} tracks)",
                          f"{um(track, units):.3f}", ports])

    # ---------------------------------------------------------------- north, by host
    host_rows = []
    hosts = defaultdict(list)
    for pin in by_edge.get("north", []):
        hosts[unit_of(pin, widths, HOSTS)].append(pin["x"])
    previous = None
    for host in range(HOSTS):
        spots = sorted(hosts.get(host, []))
        if not spots:
            errors.append(f"host {host} has no north pins")
            continue
        if previous is not None and spots[0] <= previous:
            errors.append(f"host {host} starts west of host {host - 1}'s last pin")
        previous = spots[-1]
        host_rows.append([str(host), str(len(spots)), f"{um(spots[0], units):.3f}", f"{um(spots[-1], units):.3f}"])
    if previous is not None and previous >= keepout_x:
        errors.append("host pins reach the keep-out")

    # ---------------------------------------------------------------- south, by slice
    slice_rows = []
    slices = defaultdict(list)
    for pin in by_edge.get("south", []):
        slices[unit_of(pin, widths, SLICES)].append(pin["x"])
    previous = None
    for index in range(SLICES):
        spots = sorted(slices.get(index, []))
        if not spots:
            errors.append(f"slice {index} has no south pins")
            continue
        if previous is not None and spots[0] <= previous:
            errors.append(f"the mc_ pins of slice {index} start west of those of slice {index - 1}")
        previous = spots[-1]
        slice_rows.append([str(index), str(len(spots)), f"{um(spots[0], units):.3f}", f"{um(spots[-1], units):.3f}"])

    # ---------------------------------------------------------------- west, by port
    west_rows = []
    west_ports = defaultdict(list)
    for pin in by_edge.get("west", []):
        west_ports[split_bit(pin["name"])[0]].append(pin["y"])
    for base in sorted(west_ports, key=lambda name: -max(west_ports[name])):
        spots = sorted(west_ports[base])
        west_rows.append([f"``{base}``", str(len(spots)), f"{um(spots[-1], units):.3f}", f"{um(spots[0], units):.3f}"])

    if errors:
        for error in errors:
            print(f"pin_map: {error}", file=sys.stderr)
        return 1

    # ---------------------------------------------------------------- outputs
    source = f"scripts/pin_map.py, {args.run}, md5 {def_reader.file_md5(args.def_file)[:8]}"
    blocks = [
        generated_block("pin-edges", source, rst_table(
            ["edge", "pins", "layer", "pin (um)", "centres along the edge (um)", "least pitch (um)", "track (um)",
             "ports"], edge_rows)),
        generated_block("pin-hosts", source, rst_table(
            ["host", "pins", "first centre x (um)", "last centre x (um)"], host_rows)),
        generated_block("pin-slices", source, rst_table(
            ["slice", "pins", "first centre x (um)", "last centre x (um)"], slice_rows)),
        generated_block("pin-west", source, rst_table(
            ["port", "pins", "northmost centre y (um)", "southmost centre y (um)"], west_rows)),
    ]
    with open(args.tables, "w") as handle:
        handle.write("\n".join(blocks))

    with open(args.pins, "w") as handle:
        handle.write(f"# generated by {source}\n")
        handle.write("pin\tdirection\tedge\tlayer\tx_um\ty_um\n")
        for pin in sorted(signals, key=lambda pin: (pin["edge"], along(pin))):
            handle.write(f"{pin['name']}\t{pin['direction'].lower()}\t{pin['edge']}\t{pin['shapes'][0][0]}\t"
                         f"{um(pin['x'], units):.3f}\t{um(pin['y'], units):.3f}\n")
    print(f"pin_map: {len(signals)} signal pins, {', '.join(f'{len(by_edge[e])} {e}' for e in ('north', 'south', 'west'))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except def_reader.DefError as error:
        print(f"pin_map: {error}", file=sys.stderr)
        sys.exit(1)

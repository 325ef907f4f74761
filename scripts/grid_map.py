#!/usr/bin/env python3
# ============================================================================
# grid_map.py : outline and power grid of the top, from its DEF
# ============================================================================
import argparse
import sys
from collections import Counter, defaultdict

import def_reader
from doc_tables import rst_table, generated_block

KEEPOUT_UM = 60.0
POWER_ONLY = ("M8", "M9")
NETS = ("VDD", "VSS")


def layer_key(name):
    return int(name[1:]) if name[1:].isdigit() else 99


def spans(intervals, units, gap):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + gap:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return ", ".join(f"{low / units:.3f} to {high / units:.3f}" for low, high in merged)


def layer_rows(design, errors, level):
    units = design["units"]
    straps = defaultdict(lambda: defaultdict(list))
    fills = Counter()
    for wire in design["wires"]:
        if wire["shape"] == "DRCFILL":
            fills[wire["layer"]] += 1
            continue
        if wire["width"] == 0:
            errors.append(f"{level}: zero-width {wire['layer']} wire of {wire['net']}")
            continue
        if wire["net"] not in NETS:
            errors.append(f"{level}: special net {wire['net']} is neither VDD nor VSS")
            continue
        straps[wire["layer"]][wire["net"]].append(wire)

    rows = []
    for layer in sorted(straps, key=layer_key):
        nets = straps[layer]
        if set(nets) != set(NETS):
            errors.append(f"{level}: {layer} carries {sorted(nets)}, not both supplies")
            continue
        wires = nets["VDD"] + nets["VSS"]
        vertical = {wire["x0"] == wire["x1"] for wire in wires}
        widths = {wire["width"] for wire in wires}
        if len(vertical) != 1 or len(widths) != 1:
            errors.append(f"{level}: {layer} mixes directions or widths {sorted(widths)}")
            continue
        vertical = vertical.pop()
        first = {}
        pitches = set()
        for net in NETS:
            centres = sorted({wire["x0"] if vertical else wire["y0"] for wire in nets[net]})
            first[net] = centres[0]
            gaps = Counter(high - low for low, high in zip(centres, centres[1:]))
            if gaps:
                pitches.add(gaps.most_common(1)[0][0])
        if len(pitches) != 1:
            errors.append(f"{level}: {layer} VDD and VSS straps repeat at {sorted(pitches)}")
            continue
        pitch = pitches.pop()
        along = [(wire["y0"], wire["y1"]) if vertical else (wire["x0"], wire["x1"]) for wire in wires]
        across = [(wire["x0"], wire["x0"]) if vertical else (wire["y0"], wire["y0"]) for wire in wires]
        signal = design["signal_wires"].get(layer, 0)
        if layer in POWER_ONLY and signal:
            errors.append(f"{level}: {signal} signal wires on {layer}")
        rows.append([layer, "vertical" if vertical else "horizontal", f"{widths.pop() / units:.3f}",
                     f"{pitch / units:.3f}", f"{first['VDD'] / units:.3f}", f"{first['VSS'] / units:.3f}",
                     f"{len(nets['VDD'])} / {len(nets['VSS'])}", spans(across, units, 2 * pitch),
                     spans(along, units, units), f"{signal:,}"])
    return rows, fills


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("slice_def")
    parser.add_argument("--run", required=True, help="run of the top layout")
    parser.add_argument("--slice-run", required=True, help="run of the slice layout")
    parser.add_argument("--slice-master", default="sf_slice")
    parser.add_argument("--tables", required=True)
    args = parser.parse_args()

    top = def_reader.read_def(args.top_def, (args.slice_master,), signal_layers=True)
    part = def_reader.read_def(args.slice_def, signal_layers=True)
    units = top["units"]
    errors = []

    top_rows, top_fills = layer_rows(top, errors, "top")
    slice_rows, slice_fills = layer_rows(part, errors, "slice")

    # ---------------------------------------------------------------- keep-out
    die = top["die"]
    keepout_x = die[2] - KEEPOUT_UM * units
    keepout_y = die[3] - KEEPOUT_UM * units
    inside = Counter()
    for wire in top["wires"]:
        half = wire["width"] // 2
        vertical = wire["x0"] == wire["x1"] and wire["shape"] != "DRCFILL"
        x1 = wire["x1"] + (half if vertical else 0)
        y1 = wire["y1"] + (0 if vertical else half)
        if x1 > keepout_x and y1 > keepout_y:
            inside[wire["layer"]] += 1
    for layer, count in sorted(inside.items()):
        errors.append(f"top: {count} {layer} grid shapes reach into the keep-out")

    # ---------------------------------------------------------------- M7 over the slices
    m7 = defaultdict(list)
    for wire in top["wires"]:
        if wire["layer"] == "M7" and wire["shape"] == "STRIPE":
            m7[wire["net"]].append(wire["x0"])
    slices = sorted(top["components"], key=lambda item: item["name"])
    if len(slices) != 6:
        errors.append(f"top: {len(slices)} placed {args.slice_master} copies, not 6")
    slice_width = part["die"][2] - part["die"][0]
    strap_pitch = None
    for row in top_rows:
        if row[0] == "M7":
            strap_pitch = round(float(row[3]) * units)
    if strap_pitch is None:
        errors.append("top: no M7 straps")
        strap_pitch = 1
    placement_rows = []
    offsets = set()
    for item in slices:
        cells = [item["name"], f"{item['x'] / units:.3f}, {item['y'] / units:.3f}", item["orient"]]
        key = []
        for net in NETS:
            over = sorted(x for x in m7[net] if item["x"] <= x <= item["x"] + slice_width)
            if not over:
                errors.append(f"top: no M7 {net} strap over {item['name']}")
                over = [item["x"]]
            key.append(over[0] - item["x"])
            cells += [f"{(over[0] - item['x']) / units:.3f}", str(len(over))]
        offsets.add(tuple(key))
        placement_rows.append(cells)
    if len(offsets) > 1:
        errors.append("top: the M7 straps lie at different points of the slices")
    columns = sorted({item["x"] for item in slices})
    for west, east in zip(columns, columns[1:]):
        if (east - west) % strap_pitch:
            errors.append(f"top: slice column pitch {(east - west) / units:.3f} um is not a whole number of M7 pitches")

    # ---------------------------------------------------------------- outline
    def corners(x0, y0, x1, y1):
        return [f"{x0 / units:.3f}, {y0 / units:.3f}", f"{x1 / units:.3f}, {y1 / units:.3f}"]

    outline_rows = [["die"] + corners(*die)]
    keepout = (keepout_x, keepout_y, die[2], die[3])
    placement = [box[1:] for box in top["blockages"] if box[0] == "PLACEMENT"]
    routing = sorted((box[0] for box in top["blockages"] if box[0] != "PLACEMENT"), key=layer_key)
    if placement != [keepout]:
        errors.append(f"top: placement blockages {placement}, not the keep-out alone")
    if routing != [f"M{level}" for level in range(1, 8)] or \
            any(box[1:] != keepout for box in top["blockages"] if box[0] != "PLACEMENT"):
        errors.append(f"top: routing blockages on {routing}, not the keep-out on M1 to M7")
    outline_rows.append(["fuse keep-out, placement and M1 to M7 blockage"] + corners(*keepout))
    slice_height = part["die"][3] - part["die"][1]
    for item in slices:
        outline_rows.append([f"``{item['name']}`` ({item['orient']})"] +
                            corners(item["x"], item["y"], item["x"] + slice_width, item["y"] + slice_height))

    if errors:
        for error in errors:
            print(f"grid_map: {error}", file=sys.stderr)
        return 1

    # ---------------------------------------------------------------- outputs
    headers = ["layer", "direction", "width", "pitch", "first VDD", "first VSS", "VDD / VSS",
               "centres", "along", "signal wires"]
    top_source = f"scripts/grid_map.py, {args.run}, md5 {def_reader.file_md5(args.top_def)[:8]}"
    slice_source = f"scripts/grid_map.py, {args.slice_run}, md5 {def_reader.file_md5(args.slice_def)[:8]}"
    blocks = [
        generated_block("outline", top_source, rst_table(["item", "lower left", "upper right"], outline_rows)),
        generated_block("grid-top", top_source, rst_table(headers, top_rows)),
        generated_block("grid-placements", top_source, rst_table(
            ["slice", "origin", "orient", "first VDD", "VDD straps", "first VSS", "VSS straps"],
            placement_rows)),
        generated_block("grid-slice", slice_source, rst_table(headers, slice_rows)),
    ]
    with open(args.tables, "w") as handle:
        handle.write("\n".join(blocks))
    fills = ", ".join(f"{count:,} on {layer}" for layer, count in sorted(top_fills.items()))
    print(f"grid_map: {len(top_rows)} top layers, {len(slice_rows)} slice layers, fill shapes {fills or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except def_reader.DefError as error:
        print(f"grid_map: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# ir_placement.py : flat static IR drop for each slice placement
# ============================================================================

import argparse
import math
import os
import sys
from collections import defaultdict

# One thread is faster here than a pool spinning on short vector products.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

# ---------------------------------------------------------------- kit resistances
# Ohm per um at the minimum width, from the platform's RC settings for M1 to M7
# and the extraction rules for M8 and M9, which the platform leaves at zero.
WIRE_OHM_PER_UM = {
    "M1": (70.4175, 0.018), "M2": (46.2311, 0.018), "M3": (36.3251, 0.018),
    "M4": (20.3083, 0.024), "M5": (19.3005, 0.024), "M6": (11.8619, 0.032),
    "M7": (12.5311, 0.032), "M8": (8.4, 0.040), "M9": (8.9, 0.040),
}
SHEET_OHM = {layer: ohm * width for layer, (ohm, width) in WIRE_OHM_PER_UM.items()}
CUT_OHM = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8,
           "M6": 8.2, "M7": 8.2, "M8": 6.3}

DBU = 1000.0


class InputError(Exception):
    pass


# ---------------------------------------------------------------- reading
def read_dump(path):
    layout = {"macros": [], "rows": [], "wires": defaultdict(list), "vias": defaultdict(list)}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("die", "core"):
                layout[kind] = tuple(int(value) for value in fields[1:5])
            elif kind == "macro":
                name, master, orient = fields[1:4]
                layout["macros"].append((name, master, orient, tuple(int(v) for v in fields[4:8])))
            elif kind == "row":
                layout["rows"].append(tuple(int(value) for value in fields[1:5]))
            elif kind == "wire":
                net, layer = fields[1:3]
                layout["wires"][net].append((layer, tuple(int(v) for v in fields[3:7])))
            elif kind == "via":
                net, bottom, top = fields[1:4]
                x, y, cuts = (int(v) for v in fields[4:7])
                layout["vias"][net].append((bottom, top, x, y, cuts))
            else:
                raise InputError(f"{path}: unknown record '{kind}'")
    if "die" not in layout:
        raise InputError(f"{path}: no die outline")
    return layout


def read_bumps(path):
    bumps = []
    pad = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[:2] == ["#", "pad_um"]:
                pad = float(fields[2])
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or fields[4] not in ("supply", "fuse"):
                raise InputError(f"{path}: bad bump line '{line.strip()}'")
            bumps.append((fields[0], float(fields[1]), float(fields[2]), fields[3], fields[4]))
    if pad is None or not bumps:
        raise InputError(f"{path}: no pad size or no bumps")
    return bumps, pad


# ---------------------------------------------------------------- network
class Network:
    """Straps with nodes along their axis, landing pads, and resistive edges."""

    BIN = 10000

    def __init__(self):
        self.straps = []
        self.strap_points = []
        self.bins = defaultdict(list)
        self.pads = {}
        self.node_count = 0
        self.edges = []
        self.node_strap = []

    def new_node(self, strap=-1):
        self.node_strap.append(strap)
        self.node_count += 1
        return self.node_count - 1

    def add_strap(self, layer, box, ohm_per_um):
        x0, y0, x1, y1 = box
        horizontal = (x1 - x0) >= (y1 - y0)
        index = len(self.straps)
        self.straps.append((layer, box, horizontal, ohm_per_um))
        self.strap_points.append({})
        for bx in range(x0 // self.BIN, x1 // self.BIN + 1):
            for by in range(y0 // self.BIN, y1 // self.BIN + 1):
                self.bins[(layer, bx, by)].append(index)
        return index

    def find_strap(self, layer, x, y):
        for index in self.bins.get((layer, x // self.BIN, y // self.BIN), ()):
            x0, y0, x1, y1 = self.straps[index][1]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return -1

    def point(self, strap, position):
        points = self.strap_points[strap]
        if position not in points:
            points[position] = self.new_node(strap)
        return points[position]

    def node_at(self, layer, x, y):
        strap = self.find_strap(layer, x, y)
        if strap >= 0:
            horizontal = self.straps[strap][2]
            return self.point(strap, x if horizontal else y)
        key = (layer, x, y)
        if key not in self.pads:
            self.pads[key] = self.new_node()
        return self.pads[key]

    def connect_straps(self):
        for strap, points in enumerate(self.strap_points):
            ohm_per_um = self.straps[strap][3]
            ordered = sorted(points.items())
            for (first, node_a), (second, node_b) in zip(ordered, ordered[1:]):
                self.edges.append((node_a, node_b, ohm_per_um * (second - first) / DBU))


def strap_ohm_per_um(layer, box, rail_width):
    width = min(box[2] - box[0], box[3] - box[1]) / DBU
    ohm = SHEET_OHM[layer] / width
    # M1 rails lie under the M2 rails over their whole length, joined by a
    # continuous via, so an M2 rail stands for the pair.
    if layer == "M2" and abs(width - rail_width) < 1e-6:
        rail_m1 = SHEET_OHM["M1"] / width
        ohm = 1.0 / (1.0 / ohm + 1.0 / rail_m1)
    return ohm


def build(net, top, slice_layout, slices, bumps, pad_um, currents):
    network = Network()
    rail_width = WIRE_OHM_PER_UM["M2"][1]

    # Wires of the top and of every slice copy, moved to its place.
    placed_wires = [(layer, box, "top") for layer, box in top["wires"][net]]
    placed_vias = [(via, "top") for via in top["vias"][net]]
    for name, (ox, oy) in slices.items():
        for layer, (x0, y0, x1, y1) in slice_layout["wires"][net]:
            placed_wires.append((layer, (x0 + ox, y0 + oy, x1 + ox, y1 + oy), name))
        for bottom, upper, x, y, cuts in slice_layout["vias"][net]:
            placed_vias.append(((bottom, upper, x + ox, y + oy, cuts), name))

    rails = defaultdict(list)
    for layer, box, owner in placed_wires:
        if layer == "M1" or layer not in SHEET_OHM:
            continue
        length = max(box[2] - box[0], box[3] - box[1])
        width = min(box[2] - box[0], box[3] - box[1])
        if length < 2 * width or length < DBU:
            continue
        strap = network.add_strap(layer, box, strap_ohm_per_um(layer, box, rail_width))
        if layer == "M2" and abs(width / DBU - rail_width) < 1e-6:
            rails[owner].append(strap)

    for (bottom, upper, x, y, cuts), owner in placed_vias:
        if bottom == "M1":
            continue
        if cuts <= 0:
            raise InputError(f"{net}: via {bottom}-{upper} at ({x}, {y}) has no cuts")
        node_a = network.node_at(bottom, x, y)
        node_b = network.node_at(upper, x, y)
        network.edges.append((node_a, node_b, CUT_OHM[bottom] / cuts))

    # Cell current runs along the rails, a share per segment at its middle.
    injections = defaultdict(float)
    groups = defaultdict(list)
    for owner, straps in rails.items():
        segments = []
        for strap in straps:
            ordered = sorted(network.strap_points[strap])
            segments.extend((strap, a, b) for a, b in zip(ordered, ordered[1:]))
        total = sum(b - a for _, a, b in segments)
        if total == 0:
            raise InputError(f"{net}: no fed rail segment in {owner}")
        amps = currents["logic"][owner]
        for strap, a, b in segments:
            node = network.point(strap, (a + b) // 2)
            injections[node] += amps * (b - a) / total
            groups[owner].append(node)

    # SRAM current enters at the landing pads of its own supply pins.
    m4_pads = [(x, y, node) for (layer, x, y), node in network.pads.items() if layer == "M4"]
    m4_x = np.array([pad[0] for pad in m4_pads])
    m4_y = np.array([pad[1] for pad in m4_pads])
    m4_node = np.array([pad[2] for pad in m4_pads], dtype=np.int64)
    for name, (ox, oy) in slices.items():
        for macro, master, orient, (x0, y0, x1, y1) in slice_layout["macros"]:
            within = (m4_x >= x0 + ox) & (m4_x <= x1 + ox) & (m4_y >= y0 + oy) & (m4_y <= y1 + oy)
            nodes = m4_node[within].tolist()
            if not nodes:
                raise InputError(f"{net}: {name}/{macro} has no supply connection")
            for node in nodes:
                injections[node] += currents["sram"] / len(nodes)
                groups[name].append(node)

    # Pads feed the M9 straps of their own net under the whole pad.
    sources = set()
    half = pad_um * DBU / 2.0
    m9_straps = [strap for strap, entry in enumerate(network.straps) if entry[0] == "M9"]
    for bump, x, y, bump_net, use in bumps:
        if bump_net != net or use != "supply":
            continue
        x_c, y_c = x * DBU, y * DBU
        fed = False
        for strap in m9_straps:
            box = network.straps[strap][1]
            if box[0] < x_c - half or box[2] > x_c + half:
                continue
            if box[1] > y_c - half or box[3] < y_c + half:
                continue
            for step in range(9):
                sources.add(network.point(strap, int(round(y_c - half + step * 2 * half / 8))))
            fed = True
        if not fed:
            raise InputError(f"{net}: bump {bump} lands on no M9 strap of its net")
    if not sources:
        raise InputError(f"{net}: no supply bump")

    network.connect_straps()
    return network, injections, sources, groups


# ---------------------------------------------------------------- solving
def solve(network, injections, sources):
    count = network.node_count
    edges = np.array(network.edges, dtype=float)
    if edges.size == 0:
        raise InputError("no resistive edges")
    node_a = edges[:, 0].astype(np.int64)
    node_b = edges[:, 1].astype(np.int64)
    ohms = np.maximum(edges[:, 2], 1e-6)
    conductance = 1.0 / ohms

    # Nodes that no path joins to a pad must carry no current.
    parent = np.arange(count)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(node_a.tolist(), node_b.tolist()):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    fed_roots = {root(node) for node in sources}
    roots = np.array([root(node) for node in range(count)])
    fed = np.isin(roots, list(fed_roots))
    floating_load = [node for node, amps in injections.items() if amps > 0 and not fed[node]]
    if floating_load:
        raise InputError(f"{len(floating_load)} loaded nodes have no path to a pad")

    fixed = np.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    unknown = fed & ~fixed
    index = -np.ones(count, dtype=np.int64)
    index[unknown] = np.arange(unknown.sum())
    size = int(unknown.sum())

    load = np.zeros(size)
    for node, amps in injections.items():
        load[index[node]] += amps

    diagonal = np.zeros(size)
    keep = unknown[node_a] | unknown[node_b]
    node_a, node_b, conductance = node_a[keep], node_b[keep], conductance[keep]
    np.add.at(diagonal, index[node_a[unknown[node_a]]], conductance[unknown[node_a]])
    np.add.at(diagonal, index[node_b[unknown[node_b]]], conductance[unknown[node_b]])
    both = unknown[node_a] & unknown[node_b]
    row = index[node_a[both]]
    column = index[node_b[both]]
    value = conductance[both]

    def multiply(vector):
        result = diagonal * vector
        result -= np.bincount(row, value * vector[column], minlength=size)
        result -= np.bincount(column, value * vector[row], minlength=size)
        return result

    # Conjugate gradients with a diagonal preconditioner.
    drop = np.zeros(size)
    residual = load - multiply(drop)
    inverse = 1.0 / diagonal
    search = inverse * residual
    rho = residual @ search
    limit = 1e-9 * math.sqrt(load @ load)
    for iteration in range(200000):
        product = multiply(search)
        alpha = rho / (search @ product)
        drop += alpha * search
        residual -= alpha * product
        if math.sqrt(residual @ residual) < limit:
            break
        preconditioned = inverse * residual
        rho_next = residual @ preconditioned
        search = preconditioned + (rho_next / rho) * search
        rho = rho_next
    else:
        raise InputError("the solver did not converge")

    result = np.zeros(count)
    result[unknown] = drop
    return result, iteration + 1


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of pleat_sf for each slice placement.")
    parser.add_argument("--top", required=True, help="dump of the top grid")
    parser.add_argument("--slice", required=True, help="dump of the placed slice grid")
    parser.add_argument("--bumps", required=True, help="bump map")
    parser.add_argument("--slice-master", default="sf_slice")
    parser.add_argument("--sram-mw", type=float, required=True, help="power of one SRAM at one access a cycle")
    parser.add_argument("--slice-logic-mw", type=float, required=True)
    parser.add_argument("--top-logic-mw", type=float, required=True)
    parser.add_argument("--logic-basis", required=True, help="where the logic power figures come from")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        top = read_dump(args.top)
        slice_layout = read_dump(args.slice)
        bumps, pad_um = read_bumps(args.bumps)
        slice_size = (slice_layout["die"][2] - slice_layout["die"][0], slice_layout["die"][3] - slice_layout["die"][1])
        slices = {}
        for name, master, orient, box in top["macros"]:
            if master != args.slice_master:
                continue
            if orient != "R0" or (box[2] - box[0], box[3] - box[1]) != slice_size:
                raise InputError(f"{name} is {orient} with {box}, the slice layout is R0 of {slice_size}")
            slices[name] = (box[0], box[1])
        if len(slices) != 6:
            raise InputError(f"expected 6 placed {args.slice_master}, found {len(slices)}")
        if not slice_layout["macros"]:
            raise InputError("the slice layout holds no SRAM")

        amps = lambda milliwatts: args.scale * milliwatts / 1000.0 / args.supply
        currents = {"sram": amps(args.sram_mw),
                    "logic": {name: amps(args.slice_logic_mw) for name in slices}}
        currents["logic"]["top"] = amps(args.top_logic_mw)
        sram_count = len(slice_layout["macros"])
        total_mw = 6 * (args.slice_logic_mw + sram_count * args.sram_mw) + args.top_logic_mw

        lines = [
            f"pleat_sf flat static IR drop at {args.scale:.2f} times peak-workload power",
            f"supply {args.supply:.3f} V, limit {args.limit_pct:.1f}% per rail, fuse bumps left out",
            f"power at 1.00: {total_mw:.1f} mW ({sram_count} SRAMs a slice at {args.sram_mw} mW, "
            f"slice logic {args.slice_logic_mw} mW, top logic {args.top_logic_mw} mW; logic from {args.logic_basis})",
            "",
            f"{'placement':<12} {'net':<4} {'cells mV':>9} {'cells %':>8} {'SRAM mV':>8} {'SRAM %':>7}  result",
        ]
        failed = False
        for net in ("VDD", "VSS"):
            network, injections, sources, groups = build(net, top, slice_layout, slices, bumps, pad_um, currents)
            drop, iterations = solve(network, injections, sources)
            sram_nodes = {node for key, node in network.pads.items() if key[0] == "M4"}
            for owner in sorted(groups, key=lambda name: (name == "top", name)):
                nodes = groups[owner]
                cells = [drop[node] for node in nodes if node not in sram_nodes]
                rams = [drop[node] for node in nodes if node in sram_nodes]
                cell_mv = 1000.0 * max(cells) if cells else 0.0
                ram_mv = 1000.0 * max(rams) if rams else 0.0
                worst = max(cell_mv, ram_mv) / 10.0 / args.supply
                verdict = "pass" if worst <= args.limit_pct else "FAIL"
                failed |= verdict == "FAIL"
                ram_text = f"{ram_mv:8.2f} {ram_mv / 10.0 / args.supply:7.2f}" if rams else f"{'-':>8} {'-':>7}"
                lines.append(f"{owner:<12} {net:<4} {cell_mv:9.2f} {cell_mv / 10.0 / args.supply:8.2f} {ram_text}  {verdict}")
            lines.append(f"{'':<12} {net:<4} {network.node_count} nodes, {len(network.edges)} edges, "
                         f"{len(sources)} pad points, {iterations} iterations")
    except InputError as error:
        print(f"ir_placement: {error}", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

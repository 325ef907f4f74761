#!/usr/bin/env python3
# ============================================================================
# ir_placement.py : flat static IR drop for each slice placement
# ============================================================================

import argparse
import json
import math
import os
import re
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


# ---------------------------------------------------------------- power figures
def read_power(path, level):
    """Total and macro power (mW) of a level from a sign-off run's report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise InputError(f"{path}: not a sign-off report ({error})")
    if report.get("top") != level:
        raise InputError(f"{path} is a report of {report.get('top')}, not of {level}")
    check = report.get("checks", {}).get("power")
    if not check:
        raise InputError(f"{path}: the power check was not run")
    if check.get("status") != "pass":
        raise InputError(f"{path}: the power check ended {check.get('status')}")
    figures = check.get("figures", {})
    try:
        total = float(figures["power_mw"]["value"])
        macros = float(figures["macro_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no power_mw or macro_power_mw figure")
    if not 0 <= macros <= total or total <= 0:
        raise InputError(f"{path}: power {total} mW with {macros} mW of macros cannot be split")
    # The total item reads "61.97 mW on the run test=workload, mode func, corner TT".
    total_text = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    workload = re.sub(r"^[-0-9.]+ mW on ", "", total_text) or "workload not stated"
    return total, macros, workload


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of pleat_sf for each slice placement.")
    parser.add_argument("--top", required=True, help="dump of the top grid")
    parser.add_argument("--slice", required=True, help="dump of the placed slice grid")
    parser.add_argument("--bumps", required=True, help="bump map")
    parser.add_argument("--slice-master", default="sf_slice")
    parser.add_argument("--slice-power", required=True, help="sign-off report with the slice's workload power")
    parser.add_argument("--top-power", help="sign-off report with the top's workload power")
    parser.add_argument("--top-logic-mw", type=float, help="estimate of the top's logic power, without --top-power")
    parser.add_argument("--top-basis", default="from cell counts", help="where the top estimate comes from")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--slice-share-pct", type=float, default=0.8, help="slice sign-off share at workload power")
    parser.add_argument("--top-share-pct", type=float, default=1.6, help="top sign-off share at workload power")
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
        sram_count = len(slice_layout["macros"])

        # The slice's macro power is its SRAMs', shared evenly among them.
        slice_total_mw, slice_sram_mw, slice_workload = read_power(args.slice_power, args.slice_master)
        slice_logic_mw = slice_total_mw - slice_sram_mw
        sram_mw = slice_sram_mw / sram_count

        # At the top the macros are the slices, whose own power is counted
        # from the slice report.
        if args.top_power:
            top_total_mw, top_macro_mw, top_workload = read_power(args.top_power, "pleat_sf")
            top_logic_mw = top_total_mw - top_macro_mw
            top_basis = f"measured by sign-off power, {top_workload}"
        elif args.top_logic_mw is not None:
            top_logic_mw = args.top_logic_mw
            top_basis = f"estimated, {args.top_basis}"
        else:
            raise InputError("give --top-power or --top-logic-mw")

        amps = lambda milliwatts: args.scale * milliwatts / 1000.0 / args.supply
        currents = {"sram": amps(sram_mw),
                    "logic": {name: amps(slice_logic_mw) for name in slices}}
        currents["logic"]["top"] = amps(top_logic_mw)
        total_mw = 6 * slice_total_mw + top_logic_mw

        share_total = args.slice_share_pct + args.top_share_pct
        if abs(share_total - args.limit_pct / args.scale) > 1e-6:
            raise InputError(f"the level shares add up to {share_total:.2f}%, not the "
                             f"{args.limit_pct / args.scale:.2f}% that the limit leaves at workload power")
        lines = [
            f"pleat_sf flat static IR drop at {args.scale:.2f} times workload power",
            f"supply {args.supply:.3f} V, limit {args.limit_pct:.1f}% per rail, keep-out (fuse) bumps left out",
            f"budget at workload power: {share_total:.1f}% flat ({args.limit_pct:.1f}% at {args.scale:.2f} times), "
            f"of which {args.slice_share_pct:.1f}% for the slice fed along its M6 pins (slice sign-off) "
            f"and {args.top_share_pct:.1f}% from the bumps to the slice pins and top cells (top sign-off)",
            f"slice power {slice_total_mw:.2f} mW: logic {slice_logic_mw:.2f} mW, {sram_count} SRAMs at {sram_mw:.3f} mW; "
            f"measured by sign-off power, {slice_workload}",
            f"top logic power {top_logic_mw:.2f} mW; {top_basis}",
            f"power at 1.00: {total_mw:.1f} mW, at {args.scale:.2f}: {args.scale * total_mw:.1f} mW",
            "",
        ]

        results = {}
        solver_lines = []
        for net in ("VDD", "VSS"):
            network, injections, sources, groups = build(net, top, slice_layout, slices, bumps, pad_um, currents)
            drop, iterations = solve(network, injections, sources)
            sram_nodes = {node for key, node in network.pads.items() if key[0] == "M4"}
            for owner, nodes in groups.items():
                cells = [drop[node] for node in nodes if node not in sram_nodes]
                rams = [drop[node] for node in nodes if node in sram_nodes]
                cell_mv = 1000.0 * max(cells) if cells else 0.0
                ram_mv = 1000.0 * max(rams) if rams else 0.0
                results[(owner, net)] = (max(cell_mv, ram_mv), "SRAM" if ram_mv > cell_mv else "cells")
            solver_lines.append(f"{net}: {network.node_count} nodes, {len(network.edges)} edges, "
                                f"{len(sources)} pad points, {iterations} iterations")

        percent = lambda millivolts: millivolts / 10.0 / args.supply
        lines.append(f"{'placement':<12} {'VDD mV':>7} {'VDD %':>6} {'at':<5}  {'VSS mV':>7} {'VSS %':>6} {'at':<5}  result")
        failed = False
        for owner in sorted({owner for owner, _ in results}, key=lambda name: (name == "top", name)):
            row = f"{owner:<12}"
            worst = 0.0
            for net in ("VDD", "VSS"):
                if (owner, net) not in results:
                    raise InputError(f"{owner} has no load on {net}")
                millivolts, where = results[(owner, net)]
                worst = max(worst, percent(millivolts))
                row += f" {millivolts:7.2f} {percent(millivolts):6.2f} {where:<5} "
            verdict = "pass" if worst <= args.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{row} {verdict}")
        lines.append("")
        lines.extend(solver_lines)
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

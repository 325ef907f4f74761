#!/usr/bin/env python3
# ============================================================================
# size_breakdown.py : cell counts and area by unit and by source
# ============================================================================
import argparse
import collections
import re
import sys

# Instance-name prefix to unit, in table order. A prefix missing here is
# shown under its own name. None keeps a hardened block out of the units.
UNITS = {
    "sf_slice": [
        ("intake", ["u_intake"]),
        ("lookup pipeline, write buffers", ["u_lookup"]),
        ("BI queue", ["u_bi_queue"]),
        ("BIRsp queue", ["u_birsp_queue"]),
        ("split sequencer", ["u_sequencer"]),
        ("BIST, ready", ["u_bist", "start_input", "single_input", "double_input",
                         "request_seen", "split_seen", "response_seen", "ready"]),
        ("result output", ["u_result_out"]),
    ],
    "pleat_sf": [
        ("host ports", ["host_ports"]),
        ("request crossbar", ["u_request_crossbar"]),
        ("BI crossbar", ["u_bi_crossbar"]),
        ("response crossbar", ["u_response_crossbar"]),
        ("dedup and result ports", ["u_dedup_port", "result_ports"]),
        ("control registers", ["u_core_regs", "u_axi_regs", "status_q", "transfer_seen_q",
                               "top_refused", "bist_fail_q", "bist_delay", "slice_bist_start",
                               "slices_ready_q"]),
        ("clock, reset, test", ["u_clock_div", "u_core_reset_sync", "u_axi_reset_sync"]),
        (None, [r"u_slice_\d+"]),
    ],
}

# Cells that layout adds, told by the names its steps give them.
LAYOUT_GROUPS = [
    ("timing and slew repair buffers", r"rebuffer\d+|load_slew\d+|max_length\d+|max_cap\d+|wire\d+|split\d+"),
    ("logic remapped by timing repair", r"remap\d+"),
    ("hold buffers", r"hold\d+"),
    ("clock tree buffers", r"clkbuf_\w+|sram_clkbuf\d+|clock_run\d+|\w+_clock_delay\d+|aclk_delay\d+"),
    ("clock gate copies", r"clone_\d+_\w+"),
    ("clock gate enable buffers", r"clkgate_enable\d+"),
    ("port buffers", r"input\d+|output\d+|port_buffer\d+"),
    ("south row slice pin buffers", r"south_in\d+|south_out\d+"),
    ("scan lockup latches", r"scan_lockup_\d+_\d+"),
]
TAPS = re.compile(r"TAP_\w+|PHY_EDGE_ROW_\w+")
FILLER = re.compile(r"FILLER_\w+")

ANONYMOUS = re.compile(r"_\d+_")
PREFIX = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)\w*")
CLOCK_GATE = re.compile(r"ICG\w*")
INVERTER = re.compile(r"INV\w*")
TIE = re.compile(r"TIE\w*")

TOKEN = re.compile(r"\s+|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=#])")


class ParseError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.outputs = set()
        self.block = False


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                try:
                    macro.area = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: cannot parse SIZE of {macro.name}")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro.outputs.add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                if macro.area is None:
                    raise ParseError(f"{path}:{number}: macro {macro.name} has no SIZE")
                macro, pin = None, None
    return macros


# ---------------------------------------------------------------- Verilog
def tokens(path, text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot parse at '{text[position:position + 20].split()[0]}'")
        value = match.group(0)
        if match.lastindex:
            yield value, line
        line += value.count("\n")
        position = match.end()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}
        self.instances = []


def read_netlist(path):
    netlist = Netlist()
    statement = []
    for value, line in tokens(path, strip_comments(read_text(path))):
        if value == "endmodule" and not statement:
            continue
        statement.append((value, line))
        if value == ";":
            parse_statement(path, netlist, statement)
            statement = []
    if statement:
        raise ParseError(f"{path}:{statement[0][1]}: statement not ended by ';'")
    if netlist.module is None:
        raise ParseError(f"{path}: no module found")
    return netlist


def parse_statement(path, netlist, statement):
    words = [value for value, _ in statement]
    line = statement[0][1]
    try:
        if words[0] == "module":
            if netlist.module is not None:
                raise ParseError(f"{path}:{line}: a second module ({words[1]}) where one is expected")
            netlist.module = words[1]
        elif words[0] in ("input", "output", "inout", "wire"):
            parse_declaration(netlist, words[1:-1])
        elif words[0] == "assign":
            raise ParseError(f"{path}:{line}: assign is not read")
        else:
            parse_instance(netlist, words)
    except (IndexError, ValueError):
        raise ParseError(f"{path}:{line}: cannot parse '{' '.join(words[:6])} ...'")


def parse_declaration(netlist, words):
    width = None
    if words[0] == "[":
        if words[2] != ":" or words[4] != "]":
            raise ValueError
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    for position, word in enumerate(words):
        if position % 2:
            if word != ",":
                raise ValueError
        else:
            netlist.widths[name_of(word)] = width


def parse_instance(netlist, words):
    master, name = words[0], name_of(words[1])
    if words[2] != "(" or words[-2] != ")" or not PREFIX.fullmatch(master):
        raise ValueError
    pins = {}
    position = 3
    while position < len(words) - 2:
        if words[position] != "." or words[position + 2] != "(":
            raise ValueError
        pin = words[position + 1]
        depth, end = 1, position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        pins[pin] = expression_bits(netlist, words[position + 3:end - 1])
        position = end
        if words[position] == ",":
            position += 1
    netlist.instances.append((name, master, pins))


def expression_bits(netlist, words):
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise ValueError
        bits, part = [], []
        for word in words[1:-1] + [","]:
            if word == ",":
                bits += expression_bits(netlist, part)
                part = []
            else:
                part.append(word)
        return bits
    if re.fullmatch(r"\d+'\w+", words[0]):
        return []
    name = name_of(words[0])
    if len(words) == 1:
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        step = 1 if width[0] <= width[1] else -1
        return [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
    if words[1] == "[" and words[-1] == "]" and len(words) == 4:
        return [f"{name}[{int(words[2])}]"]
    raise ValueError


def name_of(word):
    return word[1:] if word.startswith("\\") else word


# ---------------------------------------------------------------- units
def unit_table(level):
    table = UNITS.get(level, [])
    order = [unit for unit, _ in table if unit is not None]
    patterns = [(re.compile(member), unit) for unit, members in table for member in members]
    return order, patterns


def assign_units(netlist, macros):
    order, patterns = unit_table(netlist.module)
    count = len(netlist.instances)
    unit = [None] * count
    voting = [False] * count
    anonymous = [False] * count
    outputs = [[] for _ in range(count)]
    inputs = [[] for _ in range(count)]
    drivers = {}
    sinks = collections.defaultdict(list)

    for index, (name, master, pins) in enumerate(netlist.instances):
        macro = macros.get(master)
        if macro is None:
            raise ParseError(f"no LEF macro for {master} ({name})")
        for pin, bits in pins.items():
            if pin in macro.outputs:
                outputs[index] += bits
                for bit in bits:
                    drivers[bit] = (index, pin)
            else:
                inputs[index] += bits
                for bit in bits:
                    sinks[bit].append(index)
        if ANONYMOUS.fullmatch(name):
            anonymous[index] = True
            continue
        prefix = PREFIX.match(name).group(0)
        unit[index] = next((label for pattern, label in patterns if pattern.fullmatch(prefix)), prefix)
        voting[index] = unit[index] is not None
        if unit[index] is not None and unit[index] not in order:
            order.append(unit[index])

    def fanin(index):
        return [drivers[bit][0] for bit in inputs[index] if bit in drivers]

    def fanout(index):
        return [other for bit in outputs[index] for other in sinks[bit]]

    def spread(find, vote):
        fresh = [index for index in range(count) if voting[index]]
        while fresh:
            candidates = {other for index in fresh for other in find(index)
                          if anonymous[other] and unit[other] is None}
            decided = {}
            for index in candidates:
                votes = collections.Counter(unit[other] for other in vote(index) if voting[other])
                best = max(votes.values())
                decided[index] = min(order.index(label) for label, number in votes.items() if number == best)
            for index, position in decided.items():
                unit[index] = order[position]
                voting[index] = True
            fresh = sorted(decided)

    # Logic goes to the unit of the nearest cells it feeds, by majority.
    # Logic that feeds only ports or blocks then goes to that of its drivers.
    spread(fanin, fanout)
    spread(fanout, fanin)
    return order, unit, drivers


def unit_rows(netlist, macros):
    order, unit, drivers = assign_units(netlist, macros)
    rows = collections.OrderedDict((name, collections.Counter()) for name in order + ["not assigned"])
    for index, (name, master, pins) in enumerate(netlist.instances):
        macro = macros[master]
        if macro.block:
            continue
        row = rows[unit[index] or "not assigned"]
        row["cells"] += 1
        row["area"] += macro.area
        if REGISTER.fullmatch(master):
            row["registers"] += 1
        if CLOCK_GATE.fullmatch(master):
            row["clock gates"] += 1
        if INVERTER.fullmatch(master):
            source = drivers.get(pins.get("A", [None])[0])
            if source and source[1] == "QN":
                row["QN inverters"] += 1
    if not rows["not assigned"]["cells"]:
        del rows["not assigned"]
    return rows


# ---------------------------------------------------------------- DEF
def read_components(path):
    components = []
    declared = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise ParseError(f"{path}:{number}: cannot parse '{line.strip()}'")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            if len(parts) < 3 or parts[0] != "-":
                raise ParseError(f"{path}:{number}: cannot parse '{statement.strip()[:60]}'")
            components.append((parts[1].replace("\\", ""), parts[2]))
            statement = ""
        else:
            raise ParseError(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise ParseError(f"{path}: {len(components)} components where COMPONENTS says {declared}")
    return components


def layout_rows(netlist, components, macros):
    synthesized = {name for name, _, _ in netlist.instances}
    groups = [(label, re.compile(pattern)) for label, pattern in LAYOUT_GROUPS]
    rows = collections.OrderedDict((label, collections.Counter()) for label in
                                   ["synthesized logic", "synthesized registers", "synthesized clock gates"]
                                   + [label for label, _ in groups] + ["tie cells", "other", "taps and end caps"])
    kept = 0
    fillers = 0
    for name, master in components:
        macro = macros.get(master)
        if macro is None:
            raise ParseError(f"no LEF macro for {master} ({name})")
        if macro.block:
            continue
        if FILLER.fullmatch(name):
            fillers += 1
            continue
        if name in synthesized:
            kept += 1
            if REGISTER.fullmatch(master):
                label = "synthesized registers"
            elif CLOCK_GATE.fullmatch(master):
                label = "synthesized clock gates"
            else:
                label = "synthesized logic"
        elif TAPS.fullmatch(name):
            label = "taps and end caps"
        elif TIE.fullmatch(master):
            label = "tie cells"
        else:
            label = next((label for label, pattern in groups if pattern.fullmatch(name)), "other")
        rows[label]["cells"] += 1
        rows[label]["area"] += macro.area
    cells = sum(1 for name, master, _ in netlist.instances
                if not (macros[master].block))
    return rows, cells - kept, fillers


# ---------------------------------------------------------------- tables
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def figure(value):
    return f"{round(value):,}"


def unit_table_text(rows):
    body = [[unit, figure(row["cells"]), figure(row["registers"]), figure(row["clock gates"]),
             figure(row["QN inverters"]), figure(row["area"])] for unit, row in rows.items()]
    total = collections.Counter()
    for row in rows.values():
        total.update(row)
    body.append(["total", figure(total["cells"]), figure(total["registers"]), figure(total["clock gates"]),
                 figure(total["QN inverters"]), figure(total["area"])])
    return table(["unit", "cells", "registers", "clock gates", "QN inverters", "area (um2)"], body)


def layout_table_text(levels):
    labels = [label for label in levels[0][1] if any(rows[label]["cells"] for _, rows, _, _ in levels)]
    header = ["source"]
    for level, _, _, _ in levels:
        header += [f"{level} cells", "area (um2)"]
    body = []
    for label in labels:
        body.append([label] + [value for _, rows, _, _ in levels
                               for value in (figure(rows[label]["cells"]), figure(rows[label]["area"]))])
    body.append(["total, taps aside"] + [value for _, rows, _, _ in levels for value in (
        figure(sum(row["cells"] for label, row in rows.items() if label != "taps and end caps")),
        figure(sum(row["area"] for label, row in rows.items() if label != "taps and end caps")))])
    body.append(["synthesized cells taken out"] + [value for _, _, removed, _ in levels
                                                   for value in (figure(removed), "")])
    body.append(["fillers, not counted"] + [value for _, _, _, fillers in levels
                                            for value in (figure(fillers), "")])
    return table(header, body)


def main():
    parser = argparse.ArgumentParser(description="Cell counts and area by unit and by source.")
    parser.add_argument("--design", nargs=2, action="append", required=True, metavar=("NETLIST", "DEF"),
                        help="synthesized netlist and the layout's DEF of one level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes and pins")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        levels = []
        output = []
        for netlist_path, def_path in arguments.design:
            netlist = read_netlist(netlist_path)
            output.append(unit_table_text(unit_rows(netlist, macros)))
            levels.append((netlist.module,) + layout_rows(netlist, read_components(def_path), macros))
        output.append(layout_table_text(levels))
    except ParseError as error:
        print(f"size_breakdown: {error}", file=sys.stderr)
        return 1
    print("\n\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through the final netlists
# ============================================================================
import argparse
import re
import sys

from doc_tables import rst_table, generated_block

CHAINS = 8
SLICES = 6

# Storage cells are told by master name, because no Liberty is read.
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.\s*(\\\S+|\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
PORT_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ---------------------------------------------------------------- netlist
# One module with its cells, bus widths and the chain loads of each net.
class Netlist:
    def __init__(self, path, module=None):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise ChainError(f"cannot read {path}: {error.strerror}")
        pattern = r"^module\s+" + (re.escape(module) if module else r"(\w+)") + r"\b"
        start = re.search(pattern, text, re.M)
        if not start:
            raise ChainError(f"{path}: no module {module or ''}".rstrip())
        end = text.find("endmodule", start.end())
        if end < 0:
            raise ChainError(f"{path}: module {start.group(0).split()[1]} is not ended")
        self.path = path
        self.name = module or start.group(1)
        self.cells = {}
        self.pins = {}
        self.widths = {}
        self.loads = {}
        body = text[start.end():end].partition(";")[2]
        for statement in body.split(";"):
            self.read_statement(statement)

    def read_statement(self, statement):
        if not statement.strip():
            return
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(2) is not None:
                self.widths[net_name(declaration.group(4))] = (int(declaration.group(2)), int(declaration.group(3)))
            return
        if re.match(r"^\s*wire\b", statement):
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.loads.setdefault(net_name(assign.group(2)), []).append(("assign", net_name(assign.group(1))))
            return
        match = STATEMENT.match(statement)
        if not match:
            raise ChainError(f"{self.path}: unparsed statement: {' '.join(statement.split())[:120]}")
        cell, name = match.group(1), net_name(match.group(2))
        pins = {}
        for pin, value in CONNECTION.findall(match.group(3)):
            value = value.strip()
            if value.startswith("{"):
                pins[net_name(pin)] = [net_name(item) for item in value.strip("{}").split(",")]
            elif value:
                pins[net_name(pin)] = net_name(value)
        self.cells[name] = cell
        self.pins[name] = pins
        for pin in self.load_pins(cell):
            net = pins.get(pin)
            if isinstance(net, str):
                self.loads.setdefault(net, []).append((name, pin))

    def load_pins(self, cell):
        if BUFFER.match(cell) or INVERTER.match(cell):
            return ("A",)
        if SCAN_FLOP.match(cell):
            return ("SI",)
        if LATCH.match(cell):
            return ("D",)
        return ()

    # A bus pin is written as a concatenation, most significant bit first.
    def bus_bits(self, instance, pin, width):
        pins = self.pins[instance]
        if isinstance(pins.get(pin), list):
            high, low = width
            nets = pins[pin]
            if len(nets) != abs(high - low) + 1:
                raise ChainError(f"{self.path}: {instance} pin {pin} has {len(nets)} bits for [{high}:{low}]")
            step = -1 if high >= low else 1
            return {high + step * position: net for position, net in enumerate(nets)}
        bits = {}
        for name, net in pins.items():
            bit = BIT.match(name)
            if bit and bit.group(1) == pin and isinstance(net, str):
                bits[int(bit.group(2))] = net
        return bits

    def scan_flops(self):
        return {name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)}


# ---------------------------------------------------------------- tracing
def output_net(netlist, instance, pins):
    for pin in pins:
        net = netlist.pins[instance].get(pin)
        if isinstance(net, str):
            return pin, net
    raise ChainError(f"{netlist.path}: {instance} ({netlist.cells[instance]}) drives no net on {'/'.join(pins)}")


# Chain elements that a net reaches through buffers and inverters, each with
# the inversions on its way.
def successors(netlist, net, slice_inputs):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        port = PORT_OUT.match(net)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        if net in slice_inputs:
            found.append(("slice", slice_inputs[net], inversions))
        for instance, pin in netlist.loads.get(net, []):
            if instance == "assign":
                stack.append((pin, inversions))
                continue
            cell = netlist.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                _, driven = output_net(netlist, instance, ("Y",))
                stack.append((driven, inversions + (1 if INVERTER.match(cell) else 0)))
            elif SCAN_FLOP.match(cell):
                found.append(("flop", instance, inversions))
            else:
                found.append(("latch", instance, inversions))
    return found


def trace(netlist, chain, slice_chain=None, slice_inputs=None, slice_outputs=None):
    slice_inputs = slice_inputs or {}
    result = {"flops": 0, "top": 0, "latches": 0, "inversions": 0, "slices": [], "members": set()}
    net = f"scan_in[{chain}]"
    limit = len(netlist.cells) + 1
    for _ in range(limit):
        found = successors(netlist, net, slice_inputs)
        if len(found) != 1:
            kinds = ", ".join(f"{kind} {item}" for kind, item, _ in found[:4]) or "nothing"
            raise ChainError(f"{netlist.path}: chain {chain} reaches {len(found)} successors after "
                             f"{result['flops']} flops, at net {net}: {kinds}")
        kind, item, inversions = found[0]
        result["inversions"] += inversions
        if kind == "port":
            if item != chain:
                raise ChainError(f"{netlist.path}: chain {chain} ends at scan_out[{item}]")
            return result
        if kind == "slice":
            instance, bit = item
            if bit != chain:
                raise ChainError(f"{netlist.path}: chain {chain} enters {instance} at scan_in[{bit}]")
            if instance in result["slices"]:
                raise ChainError(f"{netlist.path}: chain {chain} enters {instance} twice")
            inner = slice_chain(chain)
            result["slices"].append(instance)
            result["flops"] += inner["flops"]
            result["latches"] += inner["latches"]
            result["inversions"] += inner["inversions"]
            net = slice_outputs[instance].get(chain)
            if net is None:
                raise ChainError(f"{netlist.path}: {instance} pin scan_out[{chain}] drives no net")
            continue
        if item in result["members"]:
            raise ChainError(f"{netlist.path}: chain {chain} loops at {item}")
        result["members"].add(item)
        if kind == "flop":
            pin, net = output_net(netlist, item, ("QN", "Q"))
            result["flops"] += 1
            result["top"] += 1
            result["inversions"] += 1 if pin == "QN" else 0
        else:
            cell = netlist.cells[item]
            if not LATCH.match(cell):
                raise ChainError(f"{netlist.path}: chain {chain} reaches {item} ({cell}), not a scan flop or latch")
            _, net = output_net(netlist, item, ("Q",))
            result["latches"] += 1
    raise ChainError(f"{netlist.path}: chain {chain} does not end")


def all_members(netlist, results):
    traced = set()
    for result in results:
        traced |= result["members"]
    missing = sorted(netlist.scan_flops() - traced)
    if missing:
        raise ChainError(f"{netlist.path}: {len(missing)} scan flops in no chain, first {missing[0]}")


def chains(top_path, slice_path):
    slice_netlist = Netlist(slice_path)
    top = Netlist(top_path, "pleat_sf")
    for port in ("scan_in", "scan_out"):
        if port not in slice_netlist.widths:
            raise ChainError(f"{slice_path}: no {port} bus")

    slice_results = {}

    def slice_chain(chain):
        if chain not in slice_results:
            inner = trace(slice_netlist, chain)
            if inner["slices"]:
                raise ChainError(f"{slice_path}: chain {chain} enters another block")
            slice_results[chain] = inner
        return slice_results[chain]

    instances = sorted(name for name, cell in top.cells.items() if cell == slice_netlist.name)
    if len(instances) != SLICES:
        raise ChainError(f"{top_path}: {len(instances)} {slice_netlist.name} instances, not {SLICES}")
    slice_inputs = {}
    slice_outputs = {}
    for instance in instances:
        for bit, net in top.bus_bits(instance, "scan_in", slice_netlist.widths["scan_in"]).items():
            slice_inputs[net] = (instance, bit)
        slice_outputs[instance] = top.bus_bits(instance, "scan_out", slice_netlist.widths["scan_out"])

    results = []
    for chain in range(CHAINS):
        result = trace(top, chain, slice_chain, slice_inputs, slice_outputs)
        if sorted(result["slices"]) != instances:
            raise ChainError(f"{top_path}: chain {chain} passes {len(result['slices'])} of {SLICES} slices")
        results.append(result)
    all_members(top, results)
    all_members(slice_netlist, [slice_results[chain] for chain in range(CHAINS)])
    return results


# ---------------------------------------------------------------- table
def chain_table(results):
    rows = []
    for chain, result in enumerate(results):
        rows.append([str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"{result['flops']:,}",
                     f"{result['top']:,}", str(result["latches"]), "yes" if result["inversions"] % 2 else "no"])
    return rst_table(["chain", "in", "out", "flops", "in the top", "lockup latches", "inverted"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True, help="final netlist of the top")
    parser.add_argument("--slice-netlist", required=True, help="final netlist of the slice")
    parser.add_argument("--run", required=True, help="run of the top layout")
    parser.add_argument("--slice-run", required=True, help="run of the slice layout")
    parser.add_argument("--tables", required=True)
    args = parser.parse_args()

    results = chains(args.top_netlist, args.slice_netlist)
    source = f"scripts/scan_chains.py, {args.run} and {args.slice_run}, final.v"
    with open(args.tables, "w") as handle:
        handle.write(generated_block("scan-chains", source, chain_table(results)))

    flops = [result["flops"] for result in results]
    latches = [result["latches"] for result in results]
    print(f"scan_chains: {CHAINS} chains of {min(flops):,} to {max(flops):,} flops "
          f"({sum(flops):,} in all), {min(latches)} to {max(latches)} lockup latches ({sum(latches)} in all)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ChainError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)

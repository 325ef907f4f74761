#!/usr/bin/env python3
# ============================================================================
# fold_gate_copies.py : clock gate copies merged back into their originals
# ============================================================================
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_[RLS]+$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_[RLS]+$")
COPY_PREFIX = "clone_"


def net_key(name):
    return name.strip()


def parse(text):
    statements = text.split(";")
    instances = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net_key(net) for pin, net in PIN.findall(body)}
        instances.append({"index": index, "cell": cell, "name": name, "pins": pins})
    return statements, instances


# Every net is traced up through buffers to the net that the first
# non-buffer cell or a port drives.
def source_finder(instances):
    buffer_input = {}
    for instance in instances:
        if BUFFER.match(instance["cell"]):
            pins = instance["pins"]
            if "A" not in pins or "Y" not in pins:
                raise SystemExit(f"fold: buffer {instance['name']} lacks pin A or Y")
            buffer_input[pins["Y"]] = pins["A"]

    def source(net):
        seen = set()
        while net in buffer_input:
            if net in seen:
                raise SystemExit(f"fold: buffer loop at net {net}")
            seen.add(net)
            net = buffer_input[net]
        return net

    return source


# A gate cell's behaviour is its state table and the function of GCLK.
def gate_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for number, match in enumerate(starts):
            if not GATE.match(match.group(1)):
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            block = text[match.end():end]
            table = re.search(r"statetable\s*\(([^)]*)\)\s*\{[\s\\]*table\s*:\s*\"([^\"]*)\"", block)
            output = re.search(r"pin\s*\(\s*GCLK\s*\)\s*\{(.*?)\bstate_function\s*:\s*\"([^\"]*)\"", block, re.DOTALL)
            if not table or not output:
                raise SystemExit(f"fold: no state table or GCLK function for {match.group(1)} in {path}")
            functions[match.group(1)] = re.sub(r"[\s\\]+", "", table.group(1) + table.group(2) + output.group(2))
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", action="append", required=True,
                        help="a Liberty file holding clock gate cells (repeatable)")
    parser.add_argument("--expect", type=int, default=0,
                        help="fail unless exactly this many copies are folded (0: any)")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    statements, instances = parse(text)
    source = source_finder(instances)

    gates = [instance for instance in instances if GATE.match(instance["cell"])]
    functions = gate_functions(arguments.liberty)
    unknown = sorted({gate["cell"] for gate in gates} - set(functions))
    if unknown:
        raise SystemExit(f"fold: no Liberty view of clock gate cells {', '.join(unknown)}")
    originals = {}
    copies = []
    for gate in gates:
        pins = gate["pins"]
        missing = [pin for pin in ("CLK", "ENA", "SE", "GCLK") if pin not in pins]
        if missing:
            raise SystemExit(f"fold: clock gate {gate['name']} lacks {', '.join(missing)}")
        key = tuple(source(pins[pin]) for pin in ("CLK", "ENA", "SE"))
        if gate["name"].startswith(COPY_PREFIX):
            copies.append((gate, key))
        else:
            originals.setdefault(key, gate)

    # A copy folds only into an original whose clock, enable and test
    # enable reach the same nets through buffers alone.
    renamed = {}
    removed = set()
    for copy, key in copies:
        if key not in originals:
            raise SystemExit(f"fold: copy {copy['name']} has no original with its inputs "
                             f"(clock {key[0]}, enable {key[1]}, test enable {key[2]})")
        original = originals[key]
        if functions[copy["cell"]] != functions[original["cell"]]:
            raise SystemExit(f"fold: copy {copy['name']} ({copy['cell']}) and {original['name']} "
                             f"({original['cell']}) differ in function")
        renamed[copy["pins"]["GCLK"]] = original["pins"]["GCLK"]
        removed.add(copy["index"])
    if arguments.expect and len(copies) != arguments.expect:
        raise SystemExit(f"fold: {len(copies)} copies found where {arguments.expect} were expected")

    def rename(match):
        net = net_key(match.group(2))
        if net in renamed:
            target = renamed[net]
            return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"
        return match.group(0)

    output = []
    for index, statement in enumerate(statements):
        if index in removed:
            continue
        wire = re.match(r"^\s*wire\s+(\\\S+\s|\S+)\s*$", statement)
        if wire and net_key(wire.group(1)) in renamed:
            continue
        output.append(PIN.sub(rename, statement))
    with open(arguments.out, "w") as stream:
        stream.write(";".join(output))

    print(f"fold: {len(copies)} clock gate copies folded into {len(set(renamed.values()))} "
          f"originals, {len(gates)} gates read")
    return 0


if __name__ == "__main__":
    sys.exit(main())

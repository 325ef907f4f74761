#!/usr/bin/env python3
# ============================================================================
# make_gate_copy_mismatch.py : netlist copy with one clock gate copy misfed
# ============================================================================
import pathlib
import re
import sys

# The first clock gate copy in netlist order takes its enable from the
# output of the first scan flop, which no original gate is enabled by.
GATE = re.compile(r"^\s*ICGx\w+\s+(\\\S+\s|\S+)\s*\(([^;]*)\)", re.MULTILINE)
ENABLE = re.compile(r"\.ENA\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        print("usage: make_gate_copy_mismatch.py NETLIST OUT_NETLIST")
        return 2
    text = pathlib.Path(sys.argv[1]).read_text()
    gates = [(match, match.group(1).strip(), ENABLE.search(match.group(2))) for match in GATE.finditer(text)]
    copies = [gate for gate in gates if gate[1].startswith("clone_")]
    if not copies:
        print("make_gate_copy_mismatch: no clock gate copy in the netlist")
        return 1
    copy_match, copy_name, copy_enable = copies[0]
    flop = re.search(r"^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\([^;]*?\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)", text, re.MULTILINE)
    if not flop:
        print("make_gate_copy_mismatch: no scan flop output to take an enable from")
        return 1
    new_enable = flop.group(2)
    start = copy_match.start(2) + copy_enable.start()
    end = copy_match.start(2) + copy_enable.end()
    text = text[:start] + f".ENA({new_enable})" + text[end:]
    pathlib.Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(sys.argv[2]).write_text(text)
    print(f"make_gate_copy_mismatch: {copy_name} now takes its enable from {flop.group(1).strip()}/QN")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_scan_leak.py : netlist copy with one scan enable tied high
# ============================================================================
import pathlib
import re
import sys

# The SE pin of the Nth scan flop in netlist order is tied high, so that
# flop loads its chain neighbour even while scan_en is 0.
SCAN_ENABLE = re.compile(r"(^\s*SDFH\w+\s+\S+\s*\((?:[^;]*?))\.SE\(([^()]+)\)", re.MULTILINE)
FLOP_INDEX = 100


def main():
    if len(sys.argv) != 3:
        print("usage: make_scan_leak.py NETLIST OUT_NETLIST")
        return 2
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    text = source.read_text()

    matches = list(SCAN_ENABLE.finditer(text))
    if len(matches) <= FLOP_INDEX:
        print(f"make_scan_leak: only {len(matches)} scan flops in {source}")
        return 1
    match = matches[FLOP_INDEX]
    flop = match.group(1).split()[1]
    start, end = match.span(2)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + "1'b1" + text[end:])
    print(f"make_scan_leak: {target} has SE of {flop} tied high in place of {match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_cut_chain.py : netlist copy with one scan chain link cut
# ============================================================================
import pathlib
import re
import sys

# The SI pin of the Nth scan flop in netlist order is tied low, which cuts
# the chain that runs through it.
SCAN_INPUT = re.compile(r"(^\s*SDFH\w+\s+\S+\s*\((?:[^;]*?))\.SI\(([^()]+)\)", re.MULTILINE)
FLOP_INDEX = 100


def main():
    if len(sys.argv) != 3:
        print("usage: make_cut_chain.py NETLIST OUT_NETLIST")
        return 2
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    text = source.read_text()

    matches = list(SCAN_INPUT.finditer(text))
    if len(matches) <= FLOP_INDEX:
        print(f"make_cut_chain: only {len(matches)} scan flops in {source}")
        return 1
    match = matches[FLOP_INDEX]
    flop = match.group(1).split()[1]
    start, end = match.span(2)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + "1'b0" + text[end:])
    print(f"make_cut_chain: {target} has SI of {flop} tied low in place of {match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_placement_chains.py : scan chain table from the placement chain file
# ============================================================================
import pathlib
import re
import sys

# The table is written as the netlist's would be, under the same comment
# line, so that a check which tells the two apart sees only the figures.
HEADER = ["chain", "length", "inverted", "first", "last", "top", "latches"]
BEGIN = re.compile(r"^\.\. generated scan-chains: .*$", re.M)

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from doc_tables import rst_table  # noqa: E402


def main():
    if len(sys.argv) != 4:
        print("usage: make_placement_chains.py CHAIN_FILE NETLIST_BLOCK OUT_BLOCK")
        return 2
    chain_file, netlist_block, target = (pathlib.Path(name) for name in sys.argv[1:])
    lines = [line for line in chain_file.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split("\t") != HEADER:
        print(f"make_placement_chains: {chain_file} has no chain header")
        return 1
    rows = []
    for line in lines[1:]:
        chain, length, inverted, first, last, top, latches = line.split("\t")
        rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"{int(length):,}",
                     f"{int(top):,}", latches, "yes" if inverted == "1" else "no"])
    begin = BEGIN.search(netlist_block.read_text())
    if not begin:
        print(f"make_placement_chains: {netlist_block} holds no scan-chains block")
        return 1
    table = rst_table(["chain", "in", "out", "flops", "in the top", "lockup latches", "inverted"], rows)
    target.write_text(f"{begin.group(0)}\n\n{table}\n\n.. end generated scan-chains\n")
    print(f"make_placement_chains: {target} holds {len(rows)} chains of {chain_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

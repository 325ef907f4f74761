#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-voltage share of a netlist's cells
# ============================================================================
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(")

def count(path):
    flavours = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                flavours[match.group(2)] += 1
    return flavours

def main():
    if len(sys.argv) < 2:
        print("usage: vt_share.py NETLIST [LIMIT_PCT]")
        return 2
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else LIMIT_PCT
    flavours = count(sys.argv[1])
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: no kit cell found in {sys.argv[1]}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"vt_share: {total} cells, SLVT {flavours['SL']} ({share:.1f}%), "
          f"LVT {flavours['L']}, RVT {flavours['R']}, limit {limit:.1f}%")
    if share > limit:
        print(f"miss: SLVT share {share:.1f}% is over {limit:.1f}%")
        return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())

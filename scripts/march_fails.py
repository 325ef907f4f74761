#!/usr/bin/env python3
# ============================================================================
# march_fails.py : SRAM models that fail the march, and their map
# ============================================================================

import argparse
import sys
from pathlib import Path

READ_LINE = "        rd_out <= mem[addr_in];\n"

# SRAM r of slice s, from the instance path: the way SRAMs sit in
# g_way[r] of the slice's lookup, and the acknowledgment SRAM is r = WAYS.
FIND_SLICE = """
  // read bit 17 stuck at 1 where +march_fails marks this SRAM
  bit failing;

  initial begin
    string        path;
    logic [127:0] fails;
    int           slice;
    int           sram;
    path = $sformatf("%m");
    slice = -1;
    sram = -1;
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "u_slice_") slice = path[i + 8] - "0";
{find_sram}
    fails = '0;
    void'($value$plusargs("march_fails=%h", fails));
    failing = slice >= 0 && sram >= 0 && fails[(sf_pkg::WAYS + 1) * slice + sram];
  end
"""

FIND_WAY = """    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_way[") begin
        sram = 0;
        for (int k = i + 6; k < path.len() && path[k] != "]"; k++) sram = 10 * sram + (path[k] - "0");
      end
    end"""

FIND_ACK = """    sram = sf_pkg::WAYS;"""


def write_model(source, target, find_sram, width):
    text = source.read_text()
    if text.count(READ_LINE) != 1 or text.count("endmodule") != 1:
        print(f"march_fails: no single read line '{READ_LINE.strip()}' in {source}")
        return 1
    stuck = f"        rd_out <= mem[addr_in] | (failing ? {width}'d1 << 17 : {width}'d0);\n"
    text = text.replace(READ_LINE, stuck)
    text = text.replace("endmodule", FIND_SLICE.format(find_sram=find_sram).lstrip("\n") + "\nendmodule")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"march_fails: {target}")
    return 0


def models(args):
    out = Path(args.out)
    way = Path(args.way_model)
    ack = Path(args.ack_model)
    return write_model(way, out / way.name, FIND_WAY, 64) or write_model(ack, out / ack.name, FIND_ACK, 256)


# An SRAM is SLICE:R or SLICE:FIRST-LAST, with R = WAYS for the
# acknowledgment SRAM, as in the fail map of Pleat-SF interface section 9.
def fail_map(args):
    value = 0
    for item in args.srams:
        slice_text, _, sram_text = item.partition(":")
        first_text, _, last_text = sram_text.partition("-")
        try:
            slice_index = int(slice_text)
            first = int(first_text)
            last = int(last_text) if last_text else first
        except ValueError:
            slice_index = -1
        if not (0 <= slice_index < 6 and 0 <= first <= last <= args.ways):
            print(f"march_fails: SRAM {item} is not in a slice of {args.ways} ways", file=sys.stderr)
            return 1
        for sram in range(first, last + 1):
            value |= 1 << ((args.ways + 1) * slice_index + sram)
    print(f"{value:x}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("models")
    command.add_argument("out")
    command.add_argument("way_model")
    command.add_argument("ack_model")
    command.set_defaults(run=models)
    command = commands.add_parser("map")
    command.add_argument("ways", type=int)
    command.add_argument("srams", nargs="+")
    command.set_defaults(run=fail_map)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_stuck_sram.py : way SRAM model with one read bit stuck at 1
# ============================================================================
import pathlib
import sys

# Bit 17 of every read word reads 1, in every copy of the way SRAM, so a
# march must mark all twelve way SRAMs of each slice as failed.
READ_LINE = "        rd_out <= mem[addr_in];\n"
STUCK_LINE = "        rd_out <= mem[addr_in] | (64'd1 << 17);\n"


def main():
    if len(sys.argv) != 3:
        print("usage: make_stuck_sram.py MODEL OUT_MODEL")
        return 2
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    text = source.read_text()
    if text.count(READ_LINE) != 1:
        print(f"make_stuck_sram: no single read line '{READ_LINE.strip()}' in {source}")
        return 1
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(READ_LINE, STUCK_LINE))
    print(f"make_stuck_sram: {target} reads bit 17 as 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())

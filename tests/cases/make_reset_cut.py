#!/usr/bin/env python3
# ============================================================================
# make_reset_cut.py : RTL copy with one synchronous reset removed
# ============================================================================
import pathlib
import shutil
import sys

# The split input valid of the dedup port loses its reset. It then keeps
# its unknown start value, because it clears only on a send that it
# enables itself, and dedup_split_ready follows it once the block is
# initialized.
FILE_NAME = "psf_dedup_port.sv"
RESET_LINE = "      split_valid_q     <= 1'b0;\n"


def main():
    if len(sys.argv) != 3:
        print("usage: make_reset_cut.py RTL_DIR OUT_DIR")
        return 2
    rtl_dir = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    if out_dir.exists():
        shutil.rmtree(out_dir)
    shutil.copytree(rtl_dir, out_dir)

    path = out_dir / FILE_NAME
    text = path.read_text()
    if text.count(RESET_LINE) != 1:
        print(f"make_reset_cut: no single reset line '{RESET_LINE.strip()}' in {path}")
        return 1
    path.write_text(text.replace(RESET_LINE, ""))
    print(f"make_reset_cut: {path} without '{RESET_LINE.strip()}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())

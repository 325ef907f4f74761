#!/usr/bin/env python3
# ============================================================================
# make_bad_views.py : hand-off view copies with known faults
# ============================================================================
import argparse
import os
import re


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def replace_once(text, pattern, replacement, what, flags=0):
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f"make_bad_views: {what} not found")
    return text


# ---------------------------------------------------------------- top LEF
# One port dropped, one pin moved to another layer, an obstruction in the
# fuse keep-out and the first VDD bump left out.
def bad_lef(source, target):
    text = read(source)
    text = replace_once(text, r"  PIN host_req_data\[0\]\n.*?  END host_req_data\[0\]\n", "", "pin host_req_data[0]",
                        re.S)
    text = replace_once(text, r"(  PIN axi_aclk\n(?:(?!  END).)*?LAYER )M4", r"\1M6", "pin axi_aclk on M4", re.S)
    text = replace_once(text, r"(\n    LAYER M3 ;\n)", r"\1     RECT  560.000 420.000 570.000 430.000 ;\n",
                        "M3 obstructions")
    text = replace_once(text, r"(  PIN VDD\n.*?CLASS BUMP ;\n      LAYER Pad ;\n)        RECT [^\n]*\n", r"\1",
                        "VDD bump ports", re.S)
    write(target, text)


# ---------------------------------------------------------------- slice Liberty
# The fast view is the slow one under its name, as a session with several
# corners writes it, and the slow view loses the arcs of birsp_credit.
def bad_liberty(sources, out_dir):
    by_corner = {re.search(r"_(ss|tt|ff)\.lib$", path).group(1): path for path in sources}
    slow = read(by_corner["ss"])
    start = slow.index('pin("birsp_credit")')
    end = slow.index("    pin(", start + 1)
    pin = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", slow[start:end], flags=re.S)
    if "timing()" in pin:
        raise SystemExit("make_bad_views: birsp_credit keeps a timing group")
    write(os.path.join(out_dir, "sf_slice_ss.lib"), slow[:start] + pin + slow[end:])
    write(os.path.join(out_dir, "sf_slice_tt.lib"), read(by_corner["tt"]))
    write(os.path.join(out_dir, "sf_slice_ff.lib"), slow)


# ---------------------------------------------------------------- slice SPEF
# The parasitics of the port net birsp_credit dropped.
def bad_spef(source, target):
    text = read(source)
    token = re.search(r"^(\*\d+) birsp_credit$", text, re.M).group(1)
    text = replace_once(text, r"\*D_NET " + re.escape(token) + r" .*?\*END\n", "", "D_NET of birsp_credit", re.S)
    write(target, text)


# ---------------------------------------------------------------- slice netlist
# One instance made of a cell that no GDS holds.
def bad_netlist(source, target):
    text = read(source)
    text = replace_once(text, r"^ BUFx2_ASAP7_75t_R ", " NOSUCH_CELL_R ", "a BUFx2_ASAP7_75t_R instance", re.M)
    write(target, text)


# ---------------------------------------------------------------- slice GDS
# The layout of one kit cell cleared.
def bad_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell("BUFx2_ASAP7_75t_R")
    if cell is None:
        raise SystemExit("make_bad_views: no BUFx2_ASAP7_75t_R in the GDS")
    cell.clear()
    layout.write(target)


# ---------------------------------------------------------------- bump map
# One bump on the wrong net and one pad off the die.
def bad_bumps(source, target):
    text = read(source)
    text = replace_once(text, r"^(  B00_00 +\S+ +\S+ +)VDD", r"\1VSS", "bump B00_00", re.M)
    text = replace_once(text, r"^(  B05_03 +)\S+", r"\g<1>700.000", "bump B05_03", re.M)
    write(target, text)


# ---------------------------------------------------------------- slice SDC
# A constraint on a port that the slice lacks.
def bad_sdc(source, target):
    write(target, read(source) + "\nset_false_path -to [get_ports no_such_port]\n")


def main():
    parser = argparse.ArgumentParser(description="Writes hand-off view copies with known faults.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--libs", nargs=3, required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--sdc", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    bad_lef(arguments.lef, os.path.join(arguments.out, "pleat_sf.lef"))
    bad_liberty(arguments.libs, arguments.out)
    bad_spef(arguments.spef, os.path.join(arguments.out, "sf_slice.spef"))
    bad_netlist(arguments.netlist, os.path.join(arguments.out, "sf_slice.v"))
    bad_gds(arguments.gds, os.path.join(arguments.out, "sf_slice.gds"))
    bad_bumps(arguments.bumps, os.path.join(arguments.out, "pleat_sf_bumps.txt"))
    bad_sdc(arguments.sdc, os.path.join(arguments.out, "sf_slice.func.sdc"))
    print(f"make_bad_views: bad copies in {arguments.out}")


if __name__ == "__main__":
    main()

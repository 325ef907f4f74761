#!/usr/bin/env python3
# ============================================================================
# make_bad_top_def.py : cut-down top DEF, clean or with one fault
# ============================================================================
import re
import sys

# The copy keeps the die, the slice placements, the pins, the blockages, the
# grid and the first two signal nets, which is all the integration scripts
# read, so that the clean copy passes as the full DEF does.
KEPT_NETS = 2
FAULTS = ("clean", "unparsed", "keepout", "m8")
SLICE = re.compile(r"^\s+- u_slice_\d sf_slice ")
MOVED_PIN = "host_req_valid[15]"


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
        print(f"usage: make_bad_top_def.py DEF OUT_DEF {'|'.join(FAULTS)}")
        return 2
    source, target, fault = sys.argv[1:]
    section = None
    pin = None
    nets = 0
    changed = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if section is None and len(words) == 3 and words[2] == ";" and words[1].isdigit():
                section = words[0]
                if section == "COMPONENTS":
                    line = "COMPONENTS 6 ;\n"
            elif section is not None and line.startswith(f"END {section}"):
                if section == "NETS":
                    writer.write(line)
                    writer.write("END DESIGN\n")
                    break
                section = None
            elif section == "COMPONENTS" and not SLICE.match(line):
                continue
            elif section == "NETS":
                if line.startswith("    - "):
                    nets += 1
                if nets > KEPT_NETS:
                    continue
                if fault == "m8" and not changed and line.lstrip().startswith("NEW M2 "):
                    writer.write("      NEW M8 ( 100000 100000 ) ( 120000 100000 )\n")
                    changed = True
            elif section == "PINS" and not changed:
                if line.startswith("    - "):
                    pin = words[1]
                if fault == "unparsed" and line.strip().startswith("+ LAYER M5"):
                    line = line.replace("+ LAYER M5", "+ LAYR M5")
                    changed = True
                elif fault == "keepout" and pin == MOVED_PIN and line.strip().startswith("+ PLACED"):
                    line = re.sub(r"\( -?\d+ (-?\d+) \)", r"( 560000 \1 )", line)
                    changed = True
            writer.write(line)
    if fault != "clean" and not changed:
        print(f"make_bad_top_def: no place for the {fault} fault in {source}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_size_bad.py : broken netlist and DEF copies for the size breakdown
# ============================================================================
import pathlib
import re
import sys

INSTANCE_HEADER = re.compile(r"^(\s+[A-Za-z]\w*\s+\S+\s+)\($")
INSTANCE_INDEX = 1000


def break_netlist(source, target):
    lines = source.read_text().splitlines(keepends=True)
    headers = [number for number, line in enumerate(lines) if INSTANCE_HEADER.match(line.rstrip("\n"))]
    if len(headers) <= INSTANCE_INDEX:
        print(f"make_size_bad: only {len(headers)} instances in {source}")
        return False
    number = headers[INSTANCE_INDEX]
    lines[number] = INSTANCE_HEADER.match(lines[number].rstrip("\n")).group(1).rstrip() + "\n"
    target.write_text("".join(lines))
    print(f"make_size_bad: {target} line {number + 1} has lost its '('")
    return True


def break_def(source, target):
    with open(source) as handle, open(target, "w") as copy:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"] and len(words) == 3:
                line = f"COMPONENTS {int(words[1]) + 1} ;\n"
            copy.write(line)
            if words[:2] == ["END", "COMPONENTS"]:
                break
        else:
            print(f"make_size_bad: no COMPONENTS section in {source}")
            return False
    print(f"make_size_bad: {target} declares one component more than it holds")
    return True


def main():
    if len(sys.argv) != 4:
        print("usage: make_size_bad.py NETLIST DEF OUT_DIR")
        return 2
    out_dir = pathlib.Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "missing.def").unlink(missing_ok=True)
    made = break_netlist(pathlib.Path(sys.argv[1]), out_dir / "synth.v")
    made = break_def(pathlib.Path(sys.argv[2]), out_dir / "final.def") and made
    return 0 if made else 1


if __name__ == "__main__":
    sys.exit(main())

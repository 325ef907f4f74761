#!/usr/bin/env python3
# ============================================================================
# doc_tables.py : generated tables and their place in a document
# ============================================================================
import argparse
import re
import sys

BEGIN = re.compile(r"^\.\. generated (\S+): (.*)$")
END = re.compile(r"^\.\. end generated (\S+)$")


class TableError(Exception):
    pass


def rst_table(headers, rows):
    for row in rows:
        if len(row) != len(headers):
            raise TableError(f"row {row} has {len(row)} cells for {len(headers)} columns")
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def generated_block(name, source, body):
    return f".. generated {name}: {source}\n\n{body}\n\n.. end generated {name}\n"


def read_blocks(text, where):
    blocks = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        begin = BEGIN.match(lines[index])
        if begin:
            name = begin.group(1)
            for stop in range(index + 1, len(lines)):
                end = END.match(lines[stop])
                if end:
                    if end.group(1) != name:
                        raise TableError(f"{where}:{stop + 1}: block {name} ends as {end.group(1)}")
                    break
                if BEGIN.match(lines[stop]):
                    raise TableError(f"{where}:{stop + 1}: block {name} is not ended")
            else:
                raise TableError(f"{where}:{index + 1}: block {name} is not ended")
            if name in blocks:
                raise TableError(f"{where}: block {name} appears twice")
            blocks[name] = (index, stop)
            index = stop
        index += 1
    return blocks, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("generated", nargs="+")
    parser.add_argument("--check", action="store_true", help="report stale blocks, change nothing")
    args = parser.parse_args()

    fresh = {}
    for path in args.generated:
        try:
            text = open(path).read()
        except OSError as error:
            raise TableError(f"cannot read {path}: {error.strerror}")
        blocks, lines = read_blocks(text, path)
        if not blocks:
            raise TableError(f"{path} holds no generated block")
        for name, (start, stop) in blocks.items():
            if name in fresh:
                raise TableError(f"block {name} is generated twice")
            fresh[name] = lines[start:stop + 1]

    try:
        text = open(args.document).read()
    except OSError as error:
        raise TableError(f"cannot read {args.document}: {error.strerror}")
    present, lines = read_blocks(text, args.document)
    missing = sorted(set(fresh) - set(present))
    if missing:
        raise TableError(f"{args.document} has no place for {', '.join(missing)}")

    stale = [name for name in fresh if lines[present[name][0]:present[name][1] + 1] != fresh[name]]
    unchecked = sorted(set(present) - set(fresh))
    if args.check:
        for name in stale:
            print(f"doc_tables: {args.document}: block {name} differs from the generated one", file=sys.stderr)
        for name in unchecked:
            print(f"doc_tables: {args.document}: block {name} was not generated, so it is not checked",
                  file=sys.stderr)
        return 1 if stale or unchecked else 0

    for name in sorted(fresh, key=lambda name: -present[name][0]):
        start, stop = present[name]
        lines[start:stop + 1] = fresh[name]
    with open(args.document, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"doc_tables: {len(stale)} of {len(fresh)} blocks of {args.document} rewritten"
          + (f", {', '.join(unchecked)} left as they were" if unchecked else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"doc_tables: {error}", file=sys.stderr)
        sys.exit(1)

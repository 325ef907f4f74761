#!/usr/bin/env python3
# ============================================================================
# storm_seeds.py : storm figure table of the workload seeds
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")


def list_files(args):
    design = json.loads(Path(args.design).read_text())
    for name in design["files"] + design["bench"]["files"] + args.models:
        print(name)
    return 0


def read_run(log_dir, seed):
    log = log_dir / f"{seed}.log"
    status = log_dir / f"{seed}.rc"
    if not log.is_file():
        return {}, [], "no log"

    figures = {}
    passed = False
    failed = False
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if match:
            figures.setdefault(match.group(1), []).append(match.group(2))
        elif line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True

    faults = []
    code = status.read_text().strip() if status.is_file() else ""
    if code != "0":
        faults.append(f"exit {code}" if code else "no exit code")
    if failed or not passed:
        faults.append("no BENCH PASS")
    return figures, faults, None


def number(figures, name, faults):
    values = figures.get(name, [])
    if not values:
        faults.append(f"no {name} line")
        return None
    if len(values) > 1:
        faults.append(f"{len(values)} {name} lines")
        return None
    if not NUMBER.match(values[0]):
        faults.append(f"{name} unparsed")
        return None
    return float(values[0])


def write_table(args):
    log_dir = Path(args.logs)
    rows = []
    storms = []
    failures = 0

    for seed in args.seeds:
        figures, faults, missing = read_run(log_dir, seed)
        if missing:
            faults = [missing]
            storm = lookups = latency = None
        else:
            storm = number(figures, "storm_lookups_per_cycle", faults)
            lookups = number(figures, "lookups_per_cycle", faults)
            latency = number(figures, "max_latency_cycles", faults)
        if storm is not None:
            storms.append(storm)
            if storm < args.goal:
                faults.append(f"storm below {args.goal}")
        failures += bool(faults)
        rows.append((seed, storm, lookups, latency, "pass" if not faults else "fail: " + ", ".join(faults)))

    def show(value, form):
        return "-" if value is None else format(value, form)

    lines = [f"{'seed':>4}  {'storm':>7}  {'lookups':>7}  {'latency':>7}  result"]
    for seed, storm, lookups, latency, result in rows:
        lines.append(f"{seed:>4}  {show(storm, '.3f'):>7}  {show(lookups, '.3f'):>7}  {show(latency, '.0f'):>7}  {result}")

    below = sum(storm < args.goal for storm in storms)
    if storms:
        lines.append(f"storm min {min(storms):.3f}  mean {sum(storms) / len(storms):.3f}  max {max(storms):.3f}  "
                     f"below {args.goal}: {below} of {len(args.seeds)}")
    else:
        lines.append(f"storm no figure  below {args.goal}: unknown of {len(args.seeds)}")

    verdict = "PASS" if failures == 0 and args.seeds else "FAIL"
    lines.append(f"STORM SEEDS {verdict}: {len(args.seeds) - failures} of {len(args.seeds)} seeds passed, goal {args.goal}")

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("design")
    files.add_argument("models", nargs="*")
    files.set_defaults(run=list_files)

    table = commands.add_parser("table")
    table.add_argument("--logs", required=True)
    table.add_argument("--goal", type=float, required=True)
    table.add_argument("--out", required=True)
    table.add_argument("seeds", type=int, nargs="*")
    table.set_defaults(run=write_table)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())

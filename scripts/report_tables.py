#!/usr/bin/env python3
# ============================================================================
# report_tables.py : IR, clock, power and SLVT tables from run reports
# ============================================================================
import argparse
import json
import re
import sys

import vt_share
from doc_tables import rst_table, generated_block


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- per-placement IR
IR_ROW = re.compile(r"^(u_slice_\d|top)\s+([\d.]+)\s+([\d.]+) (SRAM|cells)\s+([\d.]+)\s+([\d.]+) (SRAM|cells)\s+(pass|fail)$")
IR_TEXT = [
    re.compile(r"^pleat_sf flat static IR drop at ([\d.]+) times workload power$"),
    re.compile(r"^supply ([\d.]+) V, limit ([\d.]+)% per rail, keep-out \(fuse\) bumps left out$"),
    re.compile(r"^budget at workload power: .*$"),
    re.compile(r"^slice power ([\d.]+) mW: logic ([\d.]+) mW, 13 SRAMs at ([\d.]+) mW; measured by .*$"),
    re.compile(r"^top logic power ([\d.]+) mW; (measured by|estimated from) .*$"),
    re.compile(r"^power at 1\.00: ([\d.]+) mW, at 1\.25: ([\d.]+) mW$"),
    re.compile(r"^placement\s+VDD mV\s+VDD % at\s+VSS mV\s+VSS % at\s+result$"),
    re.compile(r"^(VDD|VSS): \d+ nodes, \d+ edges, \d+ pad points, \d+ iterations$"),
]


def ir_table(path):
    rows = []
    basis = []
    seen = set()
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        match = IR_ROW.match(line)
        if match:
            name, vdd_mv, vdd_pct, vdd_at, vss_mv, vss_pct, vss_at, result = match.groups()
            rows.append([name, f"{vdd_mv} mV, {vdd_pct}%", vdd_at, f"{vss_mv} mV, {vss_pct}%", vss_at, result])
            continue
        for index, pattern in enumerate(IR_TEXT):
            match = pattern.match(line)
            if match:
                seen.add(index)
                if index in (3, 4) and "measured by" not in line:
                    raise ReportError(f"{path}:{number}: the power is not a measured figure: {line}")
                if index == 3:
                    basis += [["slice cells", f"{match.group(2)} mW"], ["slice SRAM, each of 13", f"{match.group(3)} mW"],
                              ["slice", f"{match.group(1)} mW"]]
                elif index == 4:
                    basis.append(["top cells", f"{match.group(1)} mW"])
                elif index == 5:
                    basis += [["six slices and top", f"{match.group(1)} mW"],
                              ["the same, at 1.25 times", f"{match.group(2)} mW"]]
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if len(rows) != 7 or len(seen) != len(IR_TEXT):
        raise ReportError(f"{path}: {len(rows)} placement rows and {len(seen)} of {len(IR_TEXT)} header lines")
    return (rst_table(["contributor", "power"], basis),
            rst_table(["placement", "VDD, worst", "at", "VSS, worst", "at", "result"], rows))


# ---------------------------------------------------------------- clocks
PORT_SKEW = re.compile(r"^([\d.]+) ns \(at most ([\d.]+)\), \S+ at ([\d.]+), mean ([\d.]+); 0 of (\d+) port registers over$")
ORIGIN = re.compile(r"^origin\taxi_aclk\taxi_aclk\t([\d.]+)$")


def clock_table(report_path, timing_dir):
    report = read_report(report_path)
    check = report.get("checks", {}).get("clocks")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise ReportError(f"{report_path}: no passing clocks check")

    rows = []
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("port_skew/"):
            continue
        parts = name.split("/")
        match = PORT_SKEW.match(item.get("text", ""))
        if len(parts) != 4 or not match:
            raise ReportError(f"{report_path}: unparsed clocks item {name}: {item.get('text')}")
        mode, corner, clock = parts[1:]
        skew, limit, latest, mean, registers = match.groups()
        pin = ""
        if clock == "clk_axi":
            tsv = f"{timing_dir}/{mode}/{corner}/sta.tsv"
            arrivals = [ORIGIN.match(line) for line in read_lines(tsv) if line.startswith("origin\taxi_aclk")]
            if len(arrivals) != 1 or arrivals[0] is None:
                raise ReportError(f"{tsv}: no single arrival of axi_aclk")
            pin = f"{1000 * float(arrivals[0].group(1)):.1f}"
        rows.append([f"``{clock}``", mode, corner, f"{int(registers):,}", f"{1000 * float(mean):.1f}",
                     f"{1000 * float(skew):.1f}", f"{1000 * float(limit):.1f}", pin])
    order = {"SS": 0, "TT": 1, "FF": 2}
    rows.sort(key=lambda row: (row[1], row[0], order.get(row[2], 3)))
    if len(rows) != 9:
        raise ReportError(f"{report_path}: {len(rows)} port skew items, not 9")
    return rst_table(["clock", "mode", "corner", "port registers", "mean arrival", "skew", "limit",
                      "``axi_aclk`` pin"], rows)


# ---------------------------------------------------------------- storm power
POWER_ROWS = [
    ("power_mw", "block, storm window"),
    ("macro_power_mw", "six slices, each at its own run's figure"),
    ("internal_power_mw", "top cells, internal"),
    ("switching_power_mw", "top cells, switching"),
    ("leakage_power_mw", "top cells, leakage"),
    ("clock_power_mw", "top clock network"),
    ("sequential_power_mw", "top registers"),
    ("combinational_power_mw", "top logic"),
]


def power_table(report_path):
    report = read_report(report_path)
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise ReportError(f"{report_path}: no passing power check")
    figures = check.get("figures", {})
    rows = []
    for key, label in POWER_ROWS:
        value = figures.get(key, {}).get("value")
        if not isinstance(value, (int, float)):
            raise ReportError(f"{report_path}: power figure {key} is missing")
        rows.append([label, f"{value:.2f} mW"])
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if len(total) != 1:
        raise ReportError(f"{report_path}: no total item in the power check")
    notes = [total[0]] + list(check.get("notes", []))
    return rst_table(["figure", "power"], rows) + "\n\n" + "\n".join(f"* {note}" for note in notes)


# ---------------------------------------------------------------- SLVT share
def vt_table(netlists):
    rows = []
    for level, run, path in netlists:
        try:
            flavours = vt_share.count(path)
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error.strerror}")
        total = sum(flavours.values())
        if total == 0:
            raise ReportError(f"{path}: no kit cell")
        rows.append([level, run, f"{total:,}", f"{flavours['SL']:,}", f"{flavours['L']:,}", f"{flavours['R']:,}",
                     f"{100.0 * flavours['SL'] / total:.1f}%"])
    return rst_table(["level", "run", "cells", "SLVT", "LVT", "RVT", "SLVT share"], rows)


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="report of the per-placement IR script")
    parser.add_argument("--signoff", required=True, help="folder of the top's whole sign-off run")
    parser.add_argument("--run", required=True, help="run of the layout")
    parser.add_argument("--signoff-run", required=True, help="record of the sign-off run")
    parser.add_argument("--clock-signoff", help="folder of the run with the clocks check, if not the whole run, "
                        "or none")
    parser.add_argument("--clock-signoff-run", help="record of that run")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--tables", required=True)
    args = parser.parse_args()

    ir_basis, ir_rows = ir_table(args.ir)
    so_source = f"scripts/report_tables.py, {args.signoff_run}, report.json"
    clock_folder = args.clock_signoff or args.signoff
    clock_source = f"scripts/report_tables.py, {args.clock_signoff_run or args.signoff_run}, report.json"
    blocks = [
        generated_block("ir-power", f"scripts/report_tables.py, {args.run}, ir_placement.rpt", ir_basis),
        generated_block("ir-placements", f"scripts/report_tables.py, {args.run}, ir_placement.rpt", ir_rows),
    ]
    if clock_folder == "none":
        print("report_tables: clock-arrivals left out, since no run with a passing clocks check was given")
    else:
        blocks.append(generated_block("clock-arrivals", clock_source,
                                      clock_table(f"{clock_folder}/report.json", f"{clock_folder}/timing")))
    blocks += [
        generated_block("storm-power", so_source, power_table(f"{args.signoff}/report.json")),
        generated_block("vt-share", f"scripts/report_tables.py, {args.run} and {args.slice_run}, final.v",
                        vt_table([("top", args.run, args.top_netlist), ("slice", args.slice_run, args.slice_netlist)])),
    ]
    with open(args.tables, "w") as handle:
        handle.write("\n".join(blocks))
    print(f"report_tables: {len(blocks)} tables")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"report_tables: {error}", file=sys.stderr)
        sys.exit(1)

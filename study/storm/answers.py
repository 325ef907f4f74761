#!/usr/bin/env python3
# ============================================================================
# answers.py : storm window walks, BISnp buffers and BIRsp paths
# ============================================================================
import statistics
import sys
from collections import Counter, defaultdict

import share


def spread(values):
    values = sorted(values)
    return (f"mean {statistics.mean(values):.1f}, median {statistics.median(values):.0f}, "
            f"90% {values[int(0.9 * len(values))]}")


def main(path):
    lines = [line.split() for line in open(path).read().splitlines()]
    figures = {fields[1]: float(fields[2]) for fields in lines if fields[:1] == ["FIGURE"]}
    length = round((figures["storm_end_ns"] - figures["storm_start_ns"]) / 0.909) + 1
    first = min(int(fields[2]) for fields in lines if fields[:1] == ["W"])
    last = first + length - 1
    inside = lambda cycle: first <= cycle <= last
    print(f"figure {figures['storm_lookups_per_cycle']:.3f}, window {length} cycles")

    # walks and commits of each slice, and its lookup share with and without a walk
    walks = defaultdict(list)
    for fields in lines:
        if fields[:1] == ["W"]:
            walks[fields[1].split(".")[2]].append((int(fields[2]), fields[3], int(fields[4])))
    for slice_name, rows in sorted(walks.items()):
        events = []
        previous = "0"
        for cycle, flags, outstanding in rows:
            if flags[0] == "1" and previous == "0":
                events.append(f"walk {cycle - first}")
            if flags[1] == "1":
                events.append(f"end {cycle - first} ({outstanding} owed)")
            if flags[2] == "1":
                events.append(f"commit {cycle - first}")
            previous = flags[0]
        print(f"{slice_name}: " + ", ".join(events))

    window_first = round(figures["storm_start_ns"] / 0.909)
    kinds = defaultdict(Counter)
    for fields in lines:
        if fields[:1] == ["P"] and window_first <= share.cycle_of(fields[2]) < window_first + length:
            flags = [bit == "1" for bit in fields[3]]
            kinds["walk" if flags[3] else "no walk"][share.kind_of(flags[:10])] += 1
    for group, counts in sorted(kinds.items()):
        total = sum(counts.values())
        print(f"slice cycles with {group}: {total}, " +
              ", ".join(f"{kind} {100 * count / total:.1f}%" for kind, count in sorted(counts.items())))

    # BISnp buffers: host entries waiting and the share of cycles with an entry kept
    pairs = takes = kept = rows = 0
    for fields in lines:
        if fields[:1] == ["B"] and inside(int(fields[2])):
            rows += 1
            pairs += int(fields[3])
            kept += int(fields[4])
            takes += int(fields[5])
    print(f"BISnp buffers: {pairs / takes:.2f} cycles a host waits for an entry, kept in {100 * kept / rows:.1f}% of cycles")

    # answers: BISnp taken at the pins, BIRsp at the pins, BIRsp into the slice
    snoops, answers, arrivals = {}, {}, {}
    for fields in lines:
        if fields[:1] not in (["S"], ["R"], ["I"]) or len(fields) != 4:
            continue
        unit, cycle, data = int(fields[1]), int(fields[2]), int(fields[3], 16)
        if fields[0] == "S":
            snoops.setdefault((unit, (data >> 47) & 0x1FFFF, (data >> 1) & 0x7FFF), cycle)
        elif fields[0] == "R":
            answers.setdefault((unit, data & 0x1FFFF, (data >> 17) & 0x7FFF), cycle)
        else:
            tag = ((data & 0x3FFF) << 3) | unit
            arrivals.setdefault(((data >> 29) & 0xF, tag, (data >> 14) & 0x7FFF), cycle)
    for kind, name in ((1, "walk"), (0, "BI entry")):
        to_pins = [answers[key] - cycle for key, cycle in snoops.items()
                   if inside(cycle) and (key[1] >> 3) & 1 == kind and key in answers]
        to_slice = [arrivals[key] - answers[key] for key, cycle in snoops.items()
                    if inside(cycle) and (key[1] >> 3) & 1 == kind and key in answers and key in arrivals]
        print(f"{name} BISnps: {len(to_pins)}, to BIRsp at the pins {spread(to_pins)}; pins to slice {spread(to_slice)}")

    # host BIRsp ports and the response lanes
    ports = Counter()
    for fields in lines:
        if fields[:1] == ["Q"] and inside(int(fields[1])):
            for port in fields[-16:]:
                ports["cycles"] += 1
                ports["valid"] += port[0] == "1"
                ports["held"] += port[0] == "1" and port[1] == "0"
    lanes = Counter()
    for fields in lines:
        if fields[:1] == ["L"] and inside(int(fields[1])):
            lanes["cycles"] += 1
            lanes["full"] += fields[2][0] == "1"
            lanes["empty"] += fields[2][1] == "1"
            lanes["hosts"] += int(fields[3])
    print(f"host BIRsp ports: valid {100 * ports['valid'] / ports['cycles']:.1f}%, "
          f"valid with ready low {100 * ports['held'] / ports['cycles']:.1f}% of host cycles")
    print(f"response lanes: full {100 * lanes['full'] / lanes['cycles']:.1f}%, "
          f"empty {100 * lanes['empty'] / lanes['cycles']:.1f}%, {lanes['hosts'] / lanes['cycles']:.2f} hosts offer a BIRsp")


if __name__ == "__main__":
    main(sys.argv[1])

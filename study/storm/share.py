#!/usr/bin/env python3
# ============================================================================
# share.py : storm window shares of slice cycles
# ============================================================================
import sys
from collections import Counter

# The simulated clock period is 910 ps, because each half period of 454.5 ps
# is rounded to 1 ps, while the testbench gives the window in 0.909 ns cycles.
PERIOD_PS = 910


def cycle_of(time_ps):
    return round(int(time_ps) / PERIOD_PS + 0.5)


def kind_of(flags):
    run, issue, park, walk, read, release, replay, buffer_short, entry_short, snoop_short = flags
    if not run:
        return "not running"
    if issue:
        return "lookup"
    if park:
        return "parked"
    if not (walk or read or release or replay):
        return "empty"
    if buffer_short:
        return "drain"
    if entry_short or snoop_short:
        return "wait"
    return "other"


def main(path):
    lines = open(path).read().splitlines()
    figures = {line.split()[1]: float(line.split()[2]) for line in lines if line.startswith("FIGURE ")}
    first = round(figures["storm_start_ns"] / 0.909)
    last = round(figures["storm_end_ns"] / 0.909)

    shares = Counter()
    parks = held = 0
    free = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("P", "E") or not first <= cycle_of(fields[2]) <= last:
            continue
        if fields[0] == "E":
            free.append(int(fields[3]))
            continue
        flags = [bit == "1" for bit in fields[3]]
        shares[kind_of(flags[:10])] += 1
        parks += flags[2]
        held += flags[10] and flags[11]

    total = sum(shares.values())
    print(f"figure {figures['storm_lookups_per_cycle']:.3f}, window {last - first + 1} cycles, "
          f"{total} slice cycles: " + ", ".join(f"{kind} {100 * count / total:.1f}%"
                                                for kind, count in sorted(shares.items())))
    print(f"free BI entries: min {min(free)}, mean {sum(free) / len(free):.1f}, "
          f"8 or fewer in {100 * sum(value <= 8 for value in free) / len(free):.1f}% of slice cycles")
    print(f"parks {parks}, slice cycles with a committed slot and a split waiting {held}")


if __name__ == "__main__":
    main(sys.argv[1])

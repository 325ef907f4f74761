#!/usr/bin/env python3
# ============================================================================
# check_slack.py : worst slack of the routed layout's reports
# ============================================================================
import re
import sys

WORST = re.compile(r"^worst slack (max|min) (-?[0-9.]+)")

def main():
    if len(sys.argv) < 3:
        print("usage: check_slack.py MARGIN_PS REPORT...")
        return 2
    margin = float(sys.argv[1])
    misses = 0
    for path in sys.argv[2:]:
        found = {}
        with open(path) as report:
            for line in report:
                match = WORST.match(line)
                if match and match.group(1) not in found:
                    found[match.group(1)] = float(match.group(2))
        for check in ("max", "min"):
            if check not in found:
                print(f"miss: {path} has no worst {check} slack")
                misses += 1
                continue
            name = "setup" if check == "max" else "hold"
            print(f"check_slack: {path} {name} {found[check]:+.2f} ps")
            if found[check] < margin:
                print(f"miss: {path} {name} slack {found[check]:+.2f} ps is below {margin:+.2f} ps")
                misses += 1
    return 1 if misses else 0

if __name__ == "__main__":
    sys.exit(main())

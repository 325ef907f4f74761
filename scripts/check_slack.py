#!/usr/bin/env python3
# ============================================================================
# check_slack.py : worst slack of the routed layout's reports
# ============================================================================
import re
import sys

WORST = re.compile(r"^worst slack (max|min) (-?[0-9.]+)")

# A level's slack miss may stand open in signoff/pending under its key.
def pending_lists(key):
    with open("signoff/pending") as pending:
        for line in pending:
            fields = line.split()
            if fields and fields[0] == key:
                return True
    return False


def main():
    arguments = sys.argv[1:]
    listed_key = None
    if "--listed" in arguments:
        position = arguments.index("--listed")
        listed_key = arguments[position + 1]
        del arguments[position:position + 2]
    if len(arguments) < 2:
        print("usage: check_slack.py MARGIN_PS REPORT... [--listed PENDING_KEY]")
        return 2
    margin = float(arguments[0])
    listed = listed_key is not None and pending_lists(listed_key)
    misses = 0
    for path in arguments[1:]:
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
                if listed:
                    print(f"listed: {path} {name} slack {found[check]:+.2f} ps, open as {listed_key} in signoff/pending")
                else:
                    print(f"miss: {path} {name} slack {found[check]:+.2f} ps is below {margin:+.2f} ps")
                    misses += 1
    return 1 if misses else 0

if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_early_ready.py : host port whose ready ignores the waiting release
# ============================================================================
import pathlib
import sys

# Ready then leaves out the release in the input register, so a host can
# send a third release while two are held.
READY_TERM = "(release_count_next + (RELEASE_COUNT+1)'(release_arriving))"
EARLY_TERM = "(release_count_next)"


def main():
    if len(sys.argv) != 3:
        print("usage: make_early_ready.py HOST_PORT OUT_HOST_PORT")
        return 2
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    text = source.read_text()
    if text.count(READY_TERM) != 1:
        print(f"make_early_ready: no single ready term '{READY_TERM}' in {source}")
        return 1
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(READY_TERM, EARLY_TERM))
    print(f"make_early_ready: {target} leaves the waiting release out of ready")
    return 0


if __name__ == "__main__":
    sys.exit(main())

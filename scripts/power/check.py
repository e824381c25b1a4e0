#!/usr/bin/env python3
# Load ratios against their limits

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check.py RATIOS idle=PERCENT partial=PERCENT")
    limits = dict(arg.split("=", 1) for arg in sys.argv[2:])

    # read the figures that units.py wrote
    figures = {}
    try:
        for line in open(sys.argv[1]):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"power-check: unparsed line in {sys.argv[1]}: {line.rstrip()}")
            figures[words[0]] = float(words[1])
    except OSError as error:
        sys.exit(f"power-check: {error}")
    for key in ("full_mw", "idle_mw", "partial_mw", "idle_percent", "partial_percent"):
        if key not in figures:
            sys.exit(f"power-check: {sys.argv[1]} gives no {key}")

    # A full load without power means the activity was lost, and every ratio
    # over it would pass.
    if figures["full_mw"] <= 0:
        sys.exit(f"power-check: full-load standard-cell power is {figures['full_mw']} mW")
    print(f"power-check: full load {figures['full_mw']:.3f} mW of standard cells")

    missed = []
    for window in ("idle", "partial"):
        percent = figures[f"{window}_percent"]
        limit = float(limits[window])
        verdict = "ok" if percent <= limit else "FAILED"
        print(f"power-check: {window} {figures[f'{window}_mw']:.3f} mW, {percent:.1f}% of full load, "
              f"limit {limit:g}%: {verdict}")
        if verdict != "ok":
            missed.append(window)
    if missed:
        sys.exit(f"power-check: FAILED ({', '.join(missed)})")
    print("power-check: every ratio within its limit")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Early timing view from a finished view

import argparse
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
LIBRARY = re.compile(r"^(\s*library\s*\()([^)]+)(\)\s*\{\s*)$")
COMMENT = re.compile(r'^(\s*comment\s*:\s*")([^"]*)(";\s*)$')


def group_end(lines, start):
    """The index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"early_view: the group on line {start + 1} is never closed")


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["port"], row["clock_pin"], row["transition"])
            latest, earliest = float(row["latest"]), float(row["earliest"])
            if earliest > latest + 1e-3:
                sys.exit(f"early_view: {' '.join(key)} arrives earliest at {earliest} ps, after its latest {latest} ps")
            arrivals[key] = earliest - latest
    if not arrivals:
        sys.exit(f"early_view: {path} lists no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="write the early view of a finished timing view")
    parser.add_argument("view")
    parser.add_argument("arrivals", help="latest and earliest output arrivals, from timing_model.tcl")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.view).read().splitlines()
    offsets = read_arrivals(args.arrivals)
    used = set()

    # Rename the library, so that a top can read both views at one corner
    for index, line in enumerate(lines):
        match = LIBRARY.match(line)
        if match:
            lines[index] = match.group(1) + match.group(2) + "_early" + match.group(3)
            break
    else:
        sys.exit(f"early_view: {args.view} has no library group")
    for index, line in enumerate(lines):
        match = COMMENT.match(line)
        if match:
            lines[index] = match.group(1) + match.group(2) + ", earliest clock-to-output" + match.group(3)
            break

    # Move each clock-to-output table of an output by its earliest arrival
    # less its latest. The load dependence is the driver's and stays.
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        pin, end = match.group(1), group_end(lines, index)
        direction = next((m.group(1) for m in map(DIRECTION.match, lines[index:end]) if m), None)
        if direction != "output":
            index = end + 1
            continue
        cursor = index + 1
        while cursor < end:
            if lines[cursor].strip() != "timing() {":
                cursor += 1
                continue
            timing_end = group_end(lines, cursor)
            body = lines[cursor:timing_end]
            related = next((m.group(1) for m in map(RELATED.match, body) if m), None)
            kind = next((m.group(1) for m in map(TIMING_TYPE.match, body) if m), None)
            if kind != "rising_edge":
                sys.exit(f"early_view: output {pin} has a {kind} arc, which this script does not move")
            table = None
            for number in range(cursor, timing_end):
                table_match = TABLE.match(lines[number])
                if table_match:
                    table = table_match.group(1)
                values = VALUES.match(lines[number])
                if values and table:
                    transition = "rise" if table == "cell_rise" else "fall"
                    key = (pin, related, transition)
                    if key not in offsets:
                        sys.exit(f"early_view: no earliest arrival for {pin} {transition} from {related}")
                    moved = [float(value) + offsets[key] for value in values.group(2).split(",")]
                    lines[number] = values.group(1) + ",".join(f"{value:.5f}" for value in moved) + values.group(3)
                    used.add(key)
                    table = None
            cursor = timing_end + 1
        index = end + 1

    unused = sorted(set(offsets) - used)
    if unused:
        sys.exit(f"early_view: {len(unused)} arrivals have no arc in {args.view}, first {' '.join(unused[0])}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    largest = min(offsets.values())
    print(f"early_view: {args.out}, {len(used)} clock-to-output tables moved, "
          f"the largest by {largest:.2f} ps")


if __name__ == "__main__":
    main()

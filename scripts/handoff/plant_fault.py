#!/usr/bin/env python3
# Spoiled copies of the hand-off views, for handoff-faults

import argparse
import re
import sys


def group_end(lines, start):
    """The index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"plant_fault: the group on line {start + 1} is never closed")


def lef_pin(source, out, pin):
    lines = open(source).read().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.strip() == f"PIN {pin}"), None)
    if start is None:
        sys.exit(f"plant_fault: {source} has no PIN {pin}")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == f"END {pin}")
    with open(out, "w") as handle:
        handle.writelines(lines[:start] + lines[end + 1:])
    print(f"plant_fault: {out} is {source} without pin {pin} (lines {start + 1} to {end + 1})")


def liberty_arc(source, out, pin, kind, shift):
    lines = open(source).read().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf'^\s*pin\("{re.escape(pin)}"\)\s*\{{', line)), None)
    if start is None:
        sys.exit(f"plant_fault: {source} has no pin {pin}")
    end = group_end(lines, start)
    moved = 0
    for index in range(start, end + 1):
        if not re.match(rf"^\s*timing_type\s*:\s*{kind}\s*;", lines[index]):
            continue
        # move every value of this timing group
        group = next(number for number in range(index, start, -1) if "timing()" in lines[number])
        for number in range(group, group_end(lines, group) + 1):
            match = re.match(r'^(\s*values\(")([^"]*)("\);\s*)$', lines[number])
            if match:
                values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
                lines[number] = match.group(1) + values + match.group(3)
                moved += 1
    if not moved:
        sys.exit(f"plant_fault: pin {pin} of {source} has no {kind} arc")
    with open(out, "w") as handle:
        handle.writelines(lines)
    print(f"plant_fault: {out} is {source} with the {kind} arc of {pin} moved by {shift} ps ({moved} tables)")


def main():
    parser = argparse.ArgumentParser(description="write a spoiled copy of a view")
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef-pin", help="a LEF without one pin")
    lef.add_argument("source")
    lef.add_argument("out")
    lef.add_argument("pin")
    arc = commands.add_parser("liberty-arc", help="a Liberty view with one arc moved")
    arc.add_argument("source")
    arc.add_argument("out")
    arc.add_argument("pin")
    arc.add_argument("kind", help="its timing_type, for example setup_rising")
    arc.add_argument("shift", type=float, help="ps added to every value")
    args = parser.parse_args()
    if args.command == "lef-pin":
        lef_pin(args.source, args.out, args.pin)
    else:
        liberty_arc(args.source, args.out, args.pin, args.kind, args.shift)


if __name__ == "__main__":
    main()

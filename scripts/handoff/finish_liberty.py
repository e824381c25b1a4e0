#!/usr/bin/env python3
# Supply pins and reset checks in a written timing view

import argparse
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;")
TIMING_TYPE = re.compile(r"^(\s*timing_type\s*:\s*)(\w+)(\s*;\s*)$")


def group_end(lines, start):
    """The index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"finish_liberty: the group on line {start + 1} is never closed")


def main():
    parser = argparse.ArgumentParser(description="finish a view from write_timing_model")
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("--async-inputs", nargs="+", required=True)
    parser.add_argument("--comment", required=True)
    args = parser.parse_args()

    lines = open(args.raw).read().splitlines()
    voltage = next((float(m.group(1)) for m in map(VOLTAGE.match, lines) if m), None)
    if voltage is None:
        sys.exit(f"finish_liberty: {args.raw} gives no nom_voltage")

    # find the pin groups by name
    pins = {}
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pins[match.group(2)] = (index, group_end(lines, index), match.group(1))
    for name in [args.power, args.ground] + args.async_inputs:
        if name not in pins:
            sys.exit(f"finish_liberty: {args.raw} has no pin {name}")

    # The model writes the supplies as plain inputs. They become supply pins,
    # so that a netlist without supply ports links to the view.
    replace = {}
    for name, kind in ((args.power, "primary_power"), (args.ground, "primary_ground")):
        start, end, indent = pins[name]
        replace[start] = [f'{indent}pg_pin("{name}") {{',
                          f"{indent}  voltage_name : {name};",
                          f"{indent}  pg_type : {kind};",
                          f"{indent}}}"]
        for index in range(start + 1, end + 1):
            replace[index] = []

    # The model calls every check at an input setup or hold. The resets reach
    # only the synchronizers' asynchronous pins, where the check is recovery,
    # and the constraints give them no removal check.
    for name in args.async_inputs:
        start, end, indent = pins[name]
        checks = 0
        for index in range(start, end + 1):
            match = TIMING_TYPE.match(lines[index])
            if not match:
                continue
            kind = match.group(2)
            if kind.startswith("hold_"):
                sys.exit(f"finish_liberty: {name} has a {kind} arc, which its constraints should leave out")
            if kind.startswith("setup_"):
                lines[index] = match.group(1) + kind.replace("setup_", "recovery_") + match.group(3)
                checks += 1
        if not checks:
            sys.exit(f"finish_liberty: {name} has no check against a clock")
        print(f"finish_liberty: {name}: setup arcs written as recovery: {checks}")

    # write the view with a comment and the supply voltages
    out = []
    for index, line in enumerate(lines):
        if index in replace:
            out.extend(replace[index])
            continue
        if re.match(r'^\s*comment\s*:\s*"";', line):
            line = line.replace('""', '"' + args.comment.replace('"', "'") + '"')
        out.append(line)
        if VOLTAGE.match(line):
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}voltage_map ({args.power}, {voltage});")
            out.append(f"{indent}voltage_map ({args.ground}, 0.0);")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"finish_liberty: {args.out}, supplies {args.power} and {args.ground} at {voltage} V")


if __name__ == "__main__":
    main()

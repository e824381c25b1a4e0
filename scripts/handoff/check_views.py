#!/usr/bin/env python3
# Hand-off views against the netlist and the routed block

import argparse
import re
import sys
from collections import Counter, defaultdict

from ports import bits

# Largest difference between a view and the block, in ps. A check is the
# block's own figure written as one number, so only rounding may differ.
# Clock-to-output is read from the view's load table, which leaves out the
# port wire's resistance.
CHECK_TOLERANCE = 0.5
OUTPUT_TOLERANCE = 3.0

failures = []


def fail(message):
    failures.append(message)
    print(f"views: FAIL {message}")


def rows(path, columns):
    """The rows of a tab-separated file, each with at least columns fields."""
    found = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < columns:
                    sys.exit(f"views: {path} line {number} is not understood: {line.rstrip()}")
                found.append(fields)
    except OSError as error:
        sys.exit(f"views: {error}")
    if not found:
        sys.exit(f"views: {path} is empty")
    return found


def read_ports(path):
    ports = []
    for name, direction, msb, lsb in rows(path, 4):
        ports.append((name, direction, None if msb == "-" else int(msb), None if lsb == "-" else int(lsb)))
    return ports


def compare_pins(what, found, expected):
    """Compare {bit: direction} of a view with the netlist's."""
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    for name in missing[:10]:
        fail(f"{what} has no port {name}")
    for name in extra[:10]:
        fail(f"{what} has a port {name} that the netlist lacks")
    for name in turned[:10]:
        fail(f"{what} gives {name} as {found[name]}, the netlist as {expected[name]}")
    if len(missing) + len(extra) + len(turned) > 30:
        fail(f"{what}: {len(missing)} ports missing, {len(extra)} extra, {len(turned)} turned")
    if not (missing or extra or turned):
        print(f"views: {what}: {len(found)} ports match the netlist in name and direction")


def check_lef(path, straps_path, design, expected, supplies):
    table = rows(path, 3)
    macros = [fields for fields in table if fields[0] == "macro"]
    if len(macros) != 1 or macros[0][1] != design:
        fail(f"LEF: no single macro {design}")
        return
    _, _, kind, width, height = macros[0]
    if kind != "BLOCK":
        fail(f"LEF: {design} is of class {kind}, not BLOCK")
    print(f"views: LEF: {design} {kind}, {float(width):.3f} x {float(height):.3f} um")

    # signal pins
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = {}
    layers = defaultdict(Counter)
    shapes = defaultdict(set)
    for fields in table:
        if fields[0] != "pin":
            continue
        _, name, direction, use, layer, *box = fields
        if name in supplies:
            if use != supplies[name]:
                fail(f"LEF: {name} is USE {use}, not {supplies[name]}")
            shapes[name].add((layer,) + tuple(round(float(value), 3) for value in box))
            continue
        if use not in ("SIGNAL", "CLOCK"):
            fail(f"LEF: signal pin {name} is USE {use}")
        if layer == "-":
            fail(f"LEF: pin {name} has a shape without a layer")
        signals[name] = directions.get(direction, direction)
        layers[layer][name] += 1
    compare_pins("LEF", signals, expected)
    print("views: LEF: signal pins on " + ", ".join(f"{layer} ({len(names)})" for layer, names in sorted(layers.items())))

    # Supply pins: every M8 and M9 strap in the database, and nothing else.
    straps = defaultdict(set)
    for net, layer, *box in rows(straps_path, 6):
        straps[net].add((layer,) + tuple(round(float(value), 3) for value in box))
    for net, use in supplies.items():
        if not straps[net]:
            fail(f"the database gives no M8 or M9 straps of {net}")
            continue
        missing = straps[net] - shapes[net]
        extra = shapes[net] - straps[net]
        if missing:
            fail(f"LEF: {len(missing)} straps of {net} are not pin shapes, first {sorted(missing)[0]}")
        if extra:
            fail(f"LEF: {len(extra)} shapes of pin {net} are no strap, first {sorted(extra)[0]}")
        if not (missing or extra):
            count = Counter(shape[0] for shape in shapes[net])
            print(f"views: LEF: {net} USE {use}, "
                  + ", ".join(f"{count[layer]} straps on {layer}" for layer in sorted(count)))

    obstructions = {fields[1]: int(fields[2]) for fields in table if fields[0] == "obstruction"}
    routing = [f"M{index}" for index in range(1, 10)]
    for layer in routing:
        if layer not in obstructions:
            fail(f"LEF: no obstruction on {layer}")
    print(f"views: LEF: obstructions on {len(obstructions)} layers, "
          + ", ".join(f"{layer} {obstructions[layer]}" for layer in routing if layer in obstructions))


def liberty_groups(path):
    """Bus ranges {bus: (from, to)} and clock pins of a Liberty file."""
    text = open(path).read()
    types = {name: (int(start), int(end)) for name, start, end in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text)}
    buses = {}
    for name, kind in re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;', text):
        if kind not in types:
            fail(f"{path}: bus {name} has an undeclared type {kind}")
            continue
        buses[name] = types[kind]
    clocks = set()
    for match in re.finditer(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        if re.search(r"\bclock\s*:\s*true\b", text[match.end():end]):
            clocks.add(match.group(1))
    return buses, clocks


def figures(path, checks, side=max):
    """{(port, transition, check, clock): worst ps} of a port timing file."""
    found = {}
    for fields in rows(path, 7)[1:]:
        kind, port, transition, check, clock, value = fields[:6]
        if kind not in ("input", "output") or check not in checks or clock == "-":
            continue
        key = (port, transition, check, clock)
        found[key] = side(found.get(key, float(value)), float(value))
    return found


def check_corner(corner, view_path, liberty_path, block_path, expected, ports, resets):
    view = rows(view_path, 4)
    block = rows(block_path, 7)[1:]

    # ports, bus ranges and clocks
    pins = {fields[1]: fields[3] for fields in view if fields[0] == "pin"}
    compare_pins(f"{corner} Liberty", pins, expected)
    buses, clock_pins = liberty_groups(liberty_path)
    for name, direction, msb, lsb in ports:
        if msb is None:
            continue
        if name not in buses:
            fail(f"{corner} Liberty: {name} is no bus")
        elif buses[name] != (msb, lsb):
            fail(f"{corner} Liberty: bus {name} runs {buses[name][0]} to {buses[name][1]}, the netlist {msb} to {lsb}")
    clock_ports = {fields[1] for fields in block if fields[0] == "clock"}
    if clock_pins != clock_ports:
        fail(f"{corner} Liberty: clock pins {sorted(clock_pins)}, the block's clocks enter at {sorted(clock_ports)}")
    else:
        print(f"views: {corner} Liberty: {len(buses)} buses as in the netlist, clock pins {', '.join(sorted(clock_pins))}")

    # the view's arcs against the block's own figures
    checks = ("setup", "hold", "recovery", "removal", "clock_to_output")
    own = figures(block_path, checks)
    arcs = figures(view_path, checks)
    for port, transition, check, clock in sorted(set(own) - set(arcs))[:10]:
        fail(f"{corner}: the block has {check} {port} {transition} on {clock} "
             f"({own[port, transition, check, clock]:.1f} ps), the view no arc")
    for port, transition, check, clock in sorted(set(arcs) - set(own))[:10]:
        fail(f"{corner}: the view has {check} {port} {transition} on {clock} "
             f"({arcs[port, transition, check, clock]:.1f} ps), the block no path")
    worst = {}
    for key in set(own) & set(arcs):
        port, transition, check, clock = key
        difference = arcs[key] - own[key]
        tolerance = OUTPUT_TOLERANCE if check == "clock_to_output" else CHECK_TOLERANCE
        if abs(difference) > tolerance:
            fail(f"{corner}: {check} {port} {transition} on {clock}: view {arcs[key]:.2f} ps, block {own[key]:.2f} ps")
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, key)
    for check in ("setup", "hold", "clock_to_output"):
        if check not in worst:
            fail(f"{corner}: no {check} arc to compare")

    # The resets are asynchronous: a recovery check on some clock, and no
    # hold or removal check.
    for reset in resets:
        kinds = {check for port, _, check, _ in arcs if port == reset}
        if kinds != {"recovery"}:
            fail(f"{corner}: {reset} has {', '.join(sorted(kinds)) or 'no'} arcs, not recovery alone")

    for check in sorted(worst):
        count = sum(1 for key in set(own) & set(arcs) if key[2] == check)
        difference, (port, transition, _, clock) = worst[check]
        print(f"views: {corner} {check}: {count} arcs, largest difference {difference:+.2f} ps "
              f"({port} {transition} on {clock})")

    # Each view gives the latest arrival for hold at the top too, so say how
    # much earlier the block's earliest arrival comes.
    earliest = figures(block_path, ("earliest_output",), min)
    gaps = [(arcs[port, transition, "clock_to_output", clock] - value, port, transition)
            for (port, transition, _, clock), value in earliest.items()
            if (port, transition, "clock_to_output", clock) in arcs]
    if gaps:
        gap, port, transition = max(gaps)
        print(f"views: {corner} note: the earliest arrival at an output is at most {gap:.2f} ps "
              f"before the view's clock-to-output ({port} {transition}, {len(gaps)} outputs with a hold check)")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--ports", required=True, help="the netlist's ports, from ports.py")
    parser.add_argument("--lef", required=True, help="the abstract as OpenROAD read it, from check_lef.tcl")
    parser.add_argument("--straps", required=True, help="the database's M8 and M9 straps, from block_ports.tcl")
    parser.add_argument("--async-inputs", nargs="+", required=True, help="the asynchronous resets")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "VIEW", "BLOCK"),
                        help="a corner's view, its ports as OpenSTA read it, and the block's own figures")
    args = parser.parse_args()

    ports = read_ports(args.ports)
    expected = bits(ports)
    print(f"views: netlist: {len(ports)} ports, {len(expected)} bits")
    check_lef(args.lef, args.straps, args.design, expected, {"VDD": "POWER", "VSS": "GROUND"})
    for name, liberty, view, block in args.corner:
        check_corner(name, view, liberty, block, expected, ports, args.async_inputs)

    if failures:
        print(f"views: FAILED with {len(failures)} findings")
        sys.exit(1)
    print("views: every view matches the netlist and the block's own timing")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Scan view of a netlist

import argparse
import sys
import time

from netlist import Graph, Models, Netlist, NetlistError, instance_text


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist, keeping only the cells that drive SI, SE, CLK and scan_out")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        netlist = Netlist(args.netlist)
        models = Models(args.models)
        graph = Graph(netlist, models)
    except NetlistError as error:
        print(f"view: ERROR {error}")
        return 1
    instances = netlist.instances

    # start from every scan pin and scan output
    pending = [key for key in netlist.port_bits("output") if key.startswith("scan_out [")]
    kept = set()
    for name, instance in instances.items():
        if "SI" in models.directions.get(instance.cell, {}):
            kept.add(name)
            pending.extend(instance.pins[pin] for pin in ("SI", "SE", "CLK") if pin in instance.pins)

    # Walk back through logic. A clock gate is followed through CLK and SE
    # only, and other registers not at all: their D inputs are left floating,
    # which shift mode ignores.
    gates = set()
    seen = set()
    while pending:
        key = pending.pop()
        if key in seen:
            continue
        seen.add(key)
        driver = graph.driver.get(key)
        if driver is None or driver[0] == "port":
            continue
        owner, pin = driver
        if owner == "assign":
            pending.append(pin)
            continue
        kept.add(owner)
        instance = instances[owner]
        if instance.cell not in models.sequential:
            inputs = [pin for pin in instance.pins if models.direction(instance.cell, pin) == "input"]
        elif pin == "GCLK":
            inputs = ["CLK", "SE"]
            gates.add(owner)
        else:
            inputs = []
        pending.extend(instance.pins[pin] for pin in inputs if pin in instance.pins)

    # A floating enable would latch X, and the models clock a register on a
    # rise from 0 to X, so a gate whose SE is cut would still shift. Tie each
    # gate's enable low instead, so that only scan_en opens it.
    for name in gates:
        instance = instances[name]
        for pin in instance.pins:
            if pin not in ("CLK", "SE") and models.direction(instance.cell, pin) == "input":
                instance.pins[pin] = "1'b0"

    # drop every other instance with its lines, leaving the kept ones as written
    text = netlist.text
    pieces = []
    position = 0
    for instance in sorted(instances.values(), key=lambda item: item.start):
        if instance.name in gates:
            pieces.append(text[position:instance.start] + instance_text(instance))
            position = instance.end
            continue
        if instance.name in kept:
            continue
        line = text.rfind("\n", 0, instance.start) + 1
        pieces.append(text[position:max(line, position)])
        position = instance.end
        if text.startswith("\n", position):
            position += 1
    pieces.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"view: kept {len(kept)} of {len(instances)} instances in {args.out}, "
          f"{len(gates)} clock gates enabled by SE alone, in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

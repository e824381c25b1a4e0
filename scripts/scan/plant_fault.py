#!/usr/bin/env python3
# Faulty netlist copies for the scan checks

import argparse
import sys

from netlist import Graph, Models, Netlist, NetlistError, instance_text, plain
from trace_chains import Tracer


# swap the scan inputs of two flops on one chain
def swap_scan_inputs(graph, chain, first, second):
    members, _, complete = Tracer(graph).chain(chain, {})
    if not complete or max(first, second) > len(members):
        raise NetlistError(f"chain {chain} is broken or shorter than {max(first, second)}")
    one = graph.netlist.instances[members[first - 1]]
    other = graph.netlist.instances[members[second - 1]]
    one.pins["SI"], other.pins["SI"] = other.pins["SI"], one.pins["SI"]
    print(f"fault: chain {chain}: SI of {plain(one.name)} (flop {first}) and "
          f"{plain(other.name)} (flop {second}) swapped")
    return [one, other]


# feed the flop behind an output from its own output, so it never leaves X
def hold_output(graph, port):
    if port not in graph.driver:
        raise NetlistError(f"no output port {port}")
    driver, _ = graph.source(port)
    if driver is None or driver[0] == "port":
        raise NetlistError(f"{port} is not driven by a cell")
    flop = graph.netlist.instances[driver[0]]
    if "D" not in flop.pins or "CLK" not in flop.pins:
        raise NetlistError(f"{port} comes from {plain(flop.name)} ({flop.cell}), not a flop")
    flop.pins["D"] = flop.pins[driver[1]]
    print(f"fault: {port} comes from {plain(flop.name)}; its D now takes its own {driver[1]}")
    return [flop]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one planted fault")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-si", nargs=3, type=int, metavar=("CHAIN", "FIRST", "SECOND"),
                       help="swap the SI connections of flops FIRST and SECOND (from 1) on CHAIN")
    fault.add_argument("--hold", metavar="PORT", help="loop the D of the flop behind PORT to its output")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        graph = Graph(netlist, Models(args.models))
        if args.swap_si:
            changed = swap_scan_inputs(graph, *args.swap_si)
        else:
            changed = hold_output(graph, args.hold)
    except NetlistError as error:
        print(f"fault: ERROR {error}")
        return 1

    # rewrite the changed instances, from the end of the file
    text = netlist.text
    for instance in sorted(changed, key=lambda item: item.start, reverse=True):
        text = text[:instance.start] + instance_text(instance) + text[instance.end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"fault: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

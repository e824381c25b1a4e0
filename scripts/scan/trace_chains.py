#!/usr/bin/env python3
# Scan chain trace

import argparse
import fnmatch
import os
import sys
import time

from netlist import Graph, Models, Netlist, NetlistError, plain

SHOWN = 8


def is_scan(models, cell):
    pins = models.directions.get(cell, {})
    return "SI" in pins and "SE" in pins


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)


def some(names):
    listed = ", ".join(plain(name) for name in names[:SHOWN])
    return listed + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


class Tracer:
    def __init__(self, graph):
        self.graph = graph
        self.netlist = graph.netlist
        self.models = graph.models
        self.clocks = {}
        self.closed_gates = set()
        self.problems = []

    def problem(self, text):
        self.problems.append(text)
        print(f"scan: ERROR {text}")

    def output_pin(self, name):
        pins = self.models.directions[self.netlist.instances[name].cell]
        if "QN" in pins:
            return "QN", 1
        return "Q", 0

    # walk one chain from its scan input to its scan output
    def chain(self, index, owner):
        members = []
        inversions = 0
        net = f"scan_in [{index}]"
        last = f"scan_in[{index}]"
        while True:
            sinks = self.graph.sinks(net)
            steps = [(name, inverted) for name, pin, inverted in sinks
                     if name != "port" and pin == "SI" and is_scan(self.models, self.netlist.instances[name].cell)]
            exits = [(port, inverted) for name, port, inverted in sinks
                     if name == "port" and port.startswith("scan_out [")]
            if not steps and not exits:
                self.problem(f"chain {index} stops after {last}: no SI and no scan_out follows")
                return members, inversions, False
            if len(steps) + len(exits) > 1:
                reached = [name for name, _ in steps] + [port for port, _ in exits]
                self.problem(f"chain {index} forks after {last} into {some(reached)}")
                return members, inversions, False
            if exits:
                port, inverted = exits[0]
                if port != f"scan_out [{index}]":
                    self.problem(f"chain {index} leaves at {port.replace(' ', '')}")
                    return members, inversions, False
                return members, inversions + inverted, True
            flop, inverted = steps[0]
            if flop in owner:
                self.problem(f"chain {index} runs into {plain(flop)}, already on chain {owner[flop]}")
                return members, inversions, False
            owner[flop] = index
            members.append(flop)
            pin, stage = self.output_pin(flop)
            inversions += inverted + stage
            last = plain(flop)
            net = self.netlist.instances[flop].pins.get(pin)
            if net is None:
                self.problem(f"chain {index} stops at {last}: {pin} unconnected")
                return members, inversions, False

    # the clock port behind a register pin, through buffers and clock gates
    def clock(self, name):
        key = self.netlist.instances[name].pins.get("CLK")
        found = self.clocks.get(key)
        if found is not None:
            return found
        net = key
        inversions = 0
        label = f"unknown ({plain(name)} CLK)"
        for _ in range(16):
            if net is None:
                break
            driver, inverted = self.graph.source(net)
            inversions += inverted
            if driver is None:
                break
            owner, pin = driver
            if owner == "port":
                label = ("~" if inversions % 2 else "") + pin
                break
            if pin != "GCLK":
                label = f"unknown ({plain(owner)} {pin})"
                break
            if not self.enable_ok(owner):
                self.closed_gates.add(owner)
            net = self.netlist.instances[owner].pins.get("CLK")
        self.clocks[key] = label
        return label

    # scan_en must reach SE of a flop or clock gate without inversion
    def enable_ok(self, name):
        key = self.netlist.instances[name].pins.get("SE")
        if key is None:
            return False
        driver, inverted = self.graph.source(key)
        return driver == ("port", "scan_en") and inverted % 2 == 0

    # the register whose output feeds this one's D
    def feeder(self, name):
        key = self.netlist.instances[name].pins.get("D")
        if key is None:
            return None
        driver, _ = self.graph.source(key)
        return driver[0] if driver else None


def main():
    try:
        return check()
    except NetlistError as error:
        print(f"scan: ERROR {error}")
        print("scan: trace FAIL")
        return 1


def check():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, metavar="PORT=COUNT",
                        help="clock of each chain in order, for example clk=7 pclk=1")
    parser.add_argument("--exclude", nargs="+", required=True, metavar="PATTERN",
                        help="flops that must stay off the chains")
    parser.add_argument("--first-stage", default="*_sync.stage1_q*", metavar="PATTERN")
    parser.add_argument("--out", required=True, help="folder for the chain list and expectations")
    args = parser.parse_args()

    expected = []
    for entry in args.clocks:
        port, _, count = entry.partition("=")
        expected += [port] * int(count)

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    expect_path = os.path.join(args.out, "chains.expect")
    if os.path.exists(expect_path):
        os.remove(expect_path)
    try:
        models = Models(args.models)
        netlist = Netlist(args.netlist)
        graph = Graph(netlist, models)
    except (NetlistError, OSError) as error:
        print(f"scan: ERROR {error}")
        print("scan: trace FAIL")
        return 1
    print(f"scan: read {netlist.path}, {len(netlist.instances)} instances, in {time.time() - start:.0f} s")

    tracer = Tracer(graph)
    instances = netlist.instances
    scan_flops = [name for name, instance in instances.items() if is_scan(models, instance.cell)]
    print(f"scan: {len(scan_flops)} scan flops, {len(expected)} chains expected")

    # check the chain ports and the excluded flops
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port, (None, None))[1]
        if width is None or abs(width[0] - width[1]) + 1 != len(expected):
            tracer.problem(f"{port} is not {len(expected)} bits wide")
    excluded = [name for name in instances if matches(name, args.exclude)]
    if not excluded:
        tracer.problem(f"no instance matches {' '.join(args.exclude)}")
    swapped = [name for name in excluded if is_scan(models, instances[name].cell)]
    if swapped:
        tracer.problem(f"excluded flops are scan flops: {some(swapped)}")

    # follow each chain
    owner = {}
    chains = []
    for index in range(len(expected)):
        members, inversions, complete = tracer.chain(index, owner)
        if complete and not members:
            tracer.problem(f"chain {index} holds no flop")
        chains.append((index, members, inversions, complete))

    # registers on no chain
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        tracer.problem(f"{len(loose)} scan flops on no chain: {some(loose)}")

    # clocks, scan enables and synchronizer pairs
    listing = []
    expectations = []
    longest = 0
    for index, members, inversions, complete in chains:
        clocks = {}
        for name in members:
            clocks.setdefault(tracer.clock(name), []).append(name)
        if len(clocks) > 1:
            spread = ", ".join(f"{clock} ({len(names)})" for clock, names in sorted(clocks.items()))
            tracer.problem(f"chain {index} mixes clocks: {spread}")
        clock = "/".join(sorted(clocks)) or "none"
        if len(clocks) == 1 and clock != expected[index]:
            tracer.problem(f"chain {index} is on {clock}, expected {expected[index]}")
        disabled = [name for name in members if not tracer.enable_ok(name)]
        if disabled:
            tracer.problem(f"chain {index}: SE not driven by scan_en on {some(disabled)}")
        for position, name in enumerate(members):
            if not matches(name, [args.first_stage]):
                continue
            if position == len(members) - 1:
                tracer.problem(f"chain {index} ends on synchronizer first stage {plain(name)}")
            elif tracer.feeder(members[position + 1]) != name:
                tracer.problem(f"chain {index}: {plain(name)} is followed by "
                               f"{plain(members[position + 1])}, not by the stage it feeds")
        inverted = inversions % 2
        state = "complete" if complete else "BROKEN"
        ends = f"{plain(members[0])} to {plain(members[-1])}" if members else "no flops"
        print(f"scan: chain {index} on {clock}: {len(members)} flops, "
              f"output {'inverted' if inverted else 'true'}, {state}, {ends}")
        listing.append(f"chain {index} {clock} {len(members)} {'inverted' if inverted else 'true'}")
        listing.extend(f"  {plain(name)}" for name in members)
        expectations.append(f"{index} {len(members)} {inverted}")
        longest = max(longest, len(members))

    if tracer.closed_gates:
        tracer.problem(f"clock gates without scan_en on SE: {some(sorted(tracer.closed_gates))}")

    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(listing) + "\n")
    on_chains = sum(len(members) for _, members, _, _ in chains)
    print(f"scan: {on_chains} of {len(scan_flops)} scan flops on {len(chains)} chains, "
          f"longest {longest}, traced in {time.time() - start:.0f} s")
    if tracer.problems:
        print(f"scan: trace FAIL ({len(tracer.problems)} problems)")
        return 1
    with open(expect_path, "w") as handle:
        handle.write("\n".join(expectations) + "\n")
    print("scan: trace PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Ports of the final netlist, and a top level around the block

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")


def netlist_ports(path, module):
    """[(name, direction, msb, lsb)] of the module, msb and lsb None for a bit."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append((name, direction,
                              None if msb is None else int(msb), None if lsb is None else int(lsb)))
            elif ports and line.strip():
                break
    if not ports:
        sys.exit(f"ports: no port declarations of module {module} in {path}")
    return ports


def bits(ports):
    """{bit name: direction}, buses as NAME[INDEX]."""
    found = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            found[name] = direction
            continue
        step = 1 if lsb >= msb else -1
        for index in range(msb, lsb + step, step):
            found[f"{name}[{index}]"] = direction
    return found


def main():
    parser = argparse.ArgumentParser(description="list a netlist's ports and write a top level around it")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", required=True, help="the ports, one a line: name direction msb lsb")
    parser.add_argument("--wrapper", required=True, help="a top level with one instance of the block")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.module)
    with open(args.ports, "w") as handle:
        for name, direction, msb, lsb in ports:
            handle.write(f"{name}\t{direction}\t{'-' if msb is None else msb}\t{'-' if lsb is None else lsb}\n")

    # every port straight through to the instance u_block
    lines = [f"module {args.module}_top ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in ports)
    lines.append(f"  {args.module} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(args.wrapper, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ports: {len(ports)} ports ({len(bits(ports))} bits) of {args.module} in {args.netlist}")


if __name__ == "__main__":
    main()

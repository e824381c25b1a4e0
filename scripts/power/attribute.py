#!/usr/bin/env python3
# Unit of every cell in a flat netlist

import json
import re
import sys
import time
from collections import Counter, defaultdict

SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG", "fakeregfile", "fakeram")
SHARED = "(shared)"
TOP = "(top)"

INSTANCE = re.compile(r"^([A-Za-z]\w*)\s+(\\\S+ |\S+)\s*\((.*)\)\s*;$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+)\s*;")
KEYWORDS = ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1")
DECLARATION = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    return [plain(part) for part in parts if part.strip() and "'" not in part]


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        module = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                continue
            if module:
                for direction, port in DECLARATION.findall(line):
                    directions[module][port] = direction
    return directions


def statements(path):
    # Yosys puts each pin on a line of its own, and OpenROAD the first pin
    # beside the instance name, so the netlist is read by statement.
    lines = []
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("//") or text == "endmodule":
            continue
        lines.append(text)
        if text.endswith(";"):
            yield " ".join(lines)
            lines = []


def pins_of(text):
    # each .PIN(expression), with the expression's own parentheses balanced
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return
        depth, start = 1, match.end()
        index = start
        while depth and index < len(text):
            if text[index] == "\\":
                index = text.find(" ", index)
                if index < 0:
                    sys.exit(f"attribute: unterminated name in {text[:80]}")
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        yield match.group(1), text[start:index - 1]
        position = index


def read_netlist(path, directions):
    cells, ports = {}, {}
    for statement in statements(path):
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = plain(match.group(2))
        cell = cells[name] = {"type": match.group(1), "in": [], "out": []}
        for pin, expression in pins_of(match.group(3)):
            direction = directions.get(cell["type"], {}).get(pin)
            if direction is None:
                sys.exit(f"attribute: no direction for {cell['type']}.{pin}")
            cell["out" if direction == "output" else "in"].extend(nets_of(expression))
    return cells, ports


def rtl_drivers(path, top):
    module = json.load(open(path))["modules"][top]
    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    # A bit driven by glue in the top takes the unit behind the glue.
    def unit_of_bit(bit, depth=0):
        name = driver.get(bit)
        if name is None or depth > 20:
            return TOP
        cell = module["cells"][name]
        if not cell["type"].startswith("$"):
            return name
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for source in bits:
                    if isinstance(source, int):
                        unit = unit_of_bit(source, depth + 1)
                        if unit != TOP:
                            return unit
        return TOP

    units = {}
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        bits = net["bits"]
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            if isinstance(bit, int):
                units[(name, index)] = unit_of_bit(bit)
    return units


def register_unit(name, wire_units):
    if "." in name:
        return name.split(".", 1)[0], "name"
    base = name.split("$", 1)[0]
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    wire, index = (match.group(1), int(match.group(2))) if match else (base, 0)
    unit = wire_units.get((wire, index))
    return (unit, "net") if unit else (TOP, "none")


def main():
    arguments = dict(arg.split("=", 1) for arg in sys.argv[1:])
    began = time.time()
    directions = read_directions(arguments["models"].split())
    cells, ports = read_netlist(arguments["netlist"], directions)
    wire_units = rtl_drivers(arguments["rtl"], arguments.get("top", "sdeq"))

    # registers, gates and macros
    unit, rule = {}, {}
    sequential = {name for name, cell in cells.items() if cell["type"].startswith(SEQUENTIAL)}
    for name in sequential:
        unit[name], rule[name] = register_unit(name, wire_units)
    names = sorted(set(unit.values()) | {TOP})
    bit = {name: 1 << index for index, name in enumerate(names)}

    # connectivity of the logic between them
    driver, sinks = {}, defaultdict(list)
    for name, cell in cells.items():
        for net in cell["out"]:
            driver[net] = name
        for net in cell["in"]:
            sinks[net].append(name)
    logic = [name for name in cells if name not in sequential]
    fanout = {name: {sink for net in cells[name]["out"] for sink in sinks[net] if sink not in sequential}
              for name in logic}
    fanin = {name: {driver[net] for net in cells[name]["in"] if net in driver and driver[net] not in sequential}
             for name in logic}

    # order the logic from inputs to outputs
    pending = {name: len(fanin[name]) for name in logic}
    order = [name for name in logic if pending[name] == 0]
    for name in order:
        for sink in fanout[name]:
            pending[sink] -= 1
            if pending[sink] == 0:
                order.append(sink)
    if len(order) != len(logic):
        sys.exit(f"attribute: {len(logic) - len(order)} cells on combinational loops")

    # units that each cell feeds, and units that feed it
    feeds = {}
    for name in reversed(order):
        mask = 0
        for net in cells[name]["out"]:
            for sink in sinks[net]:
                mask |= bit[unit[sink]] if sink in sequential else feeds[sink]
        feeds[name] = mask
    fed_by = {}
    for name in order:
        mask = 0
        for net in cells[name]["in"]:
            source = driver.get(net)
            if source is not None:
                mask |= bit[unit[source]] if source in sequential else fed_by[source]
        fed_by[name] = mask & ~bit[TOP]

    # A cell belongs to the one unit whose registers it feeds, else to the one
    # unit whose registers feed it, else to the shared logic.
    for name in logic:
        for mask, how in ((feeds[name] & ~bit[TOP], "feeds"), (fed_by[name], "fed by")):
            if mask and mask & (mask - 1) == 0:
                unit[name], rule[name] = names[mask.bit_length() - 1], how
                break
        else:
            unit[name], rule[name] = SHARED, "shared"

    with open(arguments["out"], "w") as out:
        out.write("instance\tcell\tunit\trule\n")
        for name, cell in cells.items():
            out.write(f"{name}\t{cell['type']}\t{unit[name]}\t{rule[name]}\n")
    counts = Counter(rule.values())
    print(f"attribute: {len(cells)} cells, " + ", ".join(f"{count} by {how}" for how, count in counts.most_common())
          + f", {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()

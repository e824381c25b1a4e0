#!/usr/bin/env python3
"""Write a copy of a routed DEF whose wire ends with an explicit extension
stand as wires of their own.

KLayout's DEF reader joins a wire's first or last segment to the rest when
that segment is shorter than half the wire's width, and the joined path then
takes the short segment's extension for the whole end. Where the router ends a
wire with a 3 nm stub of extension 0, the GDS loses the half width of metal
that the segment before the stub has in the database. A segment that carries
an explicit extension at the start or end of a wire is therefore written as a
NEW wire of its own, from its two absolute points, on the same layer and with
the same TAPER flag. The shapes are the database's in both forms, since a
wire's inner points take half the width as extension.

Usage: def_split_ends.py IN.def OUT.def
"""

import re
import sys

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
VIA = re.compile(r"^VIA(\d)(\d)$")


class DefError(Exception):
    pass


def parse_point(tokens, start, previous):
    """Read "( x y [ext] )" at tokens[start]; return (absolute point, ext, next index)."""
    end = tokens.index(")", start)
    values = tokens[start + 1:end]
    if len(values) not in (2, 3):
        raise DefError("a point with %d values: %s" % (len(values), " ".join(values)))
    coords = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("a '*' with no point before it")
            coords.append(previous[axis])
        else:
            coords.append(int(value))
    ext = int(values[2]) if len(values) == 3 else None
    return (coords[0], coords[1]), ext, end + 1


def fmt(point, ext=None):
    if ext is None:
        return "( %d %d )" % point
    return "( %d %d %d )" % (point[0], point[1], ext)


def split_wire(tokens):
    """Split one wire (tokens after ROUTED or NEW) into a list of wires."""
    layer = tokens[0]
    index = 1
    taper = False
    if index < len(tokens) and tokens[index] == "TAPER":
        taper = True
        index += 1
    head = [layer] + (["TAPER"] if taper else [])

    # items: ("pt", absolute, ext, layer), ("via", name, layer after) or
    # ("raw", patch text)
    items = []
    previous = None
    current = layer
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            point, ext, index = parse_point(tokens, index, previous)
            items.append(("pt", point, ext, current))
            previous = point
        elif token == "RECT":
            # a patch at the point before it, kept as it stands
            end = tokens.index(")", index)
            if end - index != 6 or tokens[index + 1] != "(":
                raise DefError("a RECT that is not four numbers")
            items.append(("raw", " ".join(tokens[index:end + 1])))
            index = end + 1
        else:
            match = VIA.match(token)
            if not match:
                raise DefError("an unknown routing token %s" % token)
            low, high = "M" + match.group(1), "M" + match.group(2)
            if current == low:
                current = high
            elif current == high:
                current = low
            else:
                raise DefError("via %s on layer %s" % (token, current))
            items.append(("via", token, current))
            index += 1

    def write(seq):
        out = []
        for item in seq:
            if item[0] == "pt":
                out.append(fmt(item[1], item[2]))
            else:
                out.append(item[1])  # a via or a patch
        return out

    wires = []
    split = 0
    # a first segment with an explicit extension at its start
    if (len(items) >= 3 and items[0][0] == "pt" and items[0][2] is not None
            and items[1][0] == "pt"):
        wires.append(head + [fmt(items[0][1], items[0][2]), fmt(items[1][1])])
        items = items[1:]
        items[0] = ("pt", items[0][1], None, items[0][3])
        split += 1
    # a last segment with an explicit extension at its end
    tail = None
    if (len(items) >= 3 and items[-1][0] == "pt" and items[-1][2] is not None
            and items[-2][0] == "pt"):
        end_layer = items[-1][3]
        tail_head = [end_layer] + (["TAPER"] if taper and end_layer == layer else [])
        if taper and end_layer != layer:
            raise DefError("a tapered wire that changes layer")
        tail = tail_head + [fmt(items[-2][1]), fmt(items[-1][1], items[-1][2])]
        items = items[:-1]
        split += 1
    wires.append(head + write(items))
    if tail:
        wires.append(tail)
    return wires, split


def split_net(text):
    """Rewrite the routing of one net statement; return (text, splits)."""
    tokens = TOKEN.findall(text)
    out = []
    index = 0
    splits = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW") and index + 1 < len(tokens):
            end = index + 1
            while end < len(tokens) and tokens[end] not in ("NEW", "+", ";"):
                end += 1
            wires, count = split_wire(tokens[index + 1:end])
            splits += count
            for number, wire in enumerate(wires):
                out.append(token if number == 0 else "NEW")
                out.extend(wire)
            index = end
        else:
            out.append(token)
            index += 1
    return " ".join(out), splits


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        stop = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit("def_split_ends: %s has no NETS section" % source)

    out = lines[:start + 1]
    statement = []
    nets = 0
    splits = 0
    for number in range(start + 1, stop):
        line = lines[number]
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(statement)
            if "ROUTED" in text:
                try:
                    text, count = split_net(text)
                except (DefError, ValueError) as error:
                    sys.exit("def_split_ends: line %d: %s" % (number + 1, error))
                splits += count
            out.append(text)
            statement = []
            nets += 1
    if statement:
        sys.exit("def_split_ends: the NETS section ends inside a statement")
    out.extend(lines[stop:])
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print("def_split_ends: %d nets, %d wire ends written as wires of their own" % (nets, splits))


if __name__ == "__main__":
    main()

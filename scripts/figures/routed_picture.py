#!/usr/bin/env python3
# Routed picture: drawing

import sys
import time
from collections import defaultdict

WIDTH = 1400
LEFT = 40
TOP = 100
LEGEND_LEFT = 1195
FONT = "DejaVu-Sans"
BOLD = "DejaVu-Sans-Bold"

# Signal layers from the bottom up, each with its colour and the opacity of
# one wire. Every wire is far narrower than a pixel, so it is drawn 1 pixel
# wide and partly transparent, and the busy lower layers still show through.
LAYERS = [
    ("M2", "#3f8fe0", 0.5),
    ("M3", "#4daf4a", 0.35),
    ("M4", "#ff8c1a", 0.4),
    ("M5", "#7b4fc4", 0.7),
    ("M6", "#e41a1c", 0.35),
    ("M7", "#08306b", 0.5),
]
STRAPS = [
    ("M8", "#000000", "8 4"),
    ("M9", "#000000", "2 3"),
]


def fail(message):
    sys.exit(f"routed: {message}")


def read_dump(path):
    widths = {"database": 2, "die": 5, "macro": 7, "wire": 6, "strap": 7}
    outline, macros, wires, straps = {}, [], defaultdict(list), []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if widths.get(kind) != len(fields):
                raise ValueError(kind)
            if kind == "wire":
                wires[fields[1]].append(tuple(map(float, fields[2:])))
            elif kind == "strap":
                straps.append((fields[1], fields[2], tuple(map(float, fields[3:]))))
            elif kind == "macro":
                macros.append((fields[1], fields[2], tuple(map(float, fields[3:]))))
            elif kind == "die":
                outline["die"] = tuple(map(float, fields[1:]))
            else:
                outline["database"] = fields[1]
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line[:80].rstrip()}")
    for key in ("database", "die"):
        if key not in outline:
            fail(f"{path} gives no {key}")
    return outline, macros, wires, straps


def quoted(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def main():
    arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
    for key in ("dump", "mvg"):
        if key not in arguments:
            fail(f"argument {key}= is not given")
    began = time.time()
    outline, macros, wires, straps = read_dump(arguments["dump"])
    print(f"routed: {sum(map(len, wires.values()))} wire segments, {len(straps)} strap pieces, "
          f"{len(macros)} macros read")
    drawn = [name for name, _, _ in LAYERS]
    for layer in sorted(set(wires) - set(drawn)):
        print(f"routed: {len(wires[layer])} segments on {layer} not drawn")

    # scale the die into the space left of the legend
    die = outline["die"]
    scale = (LEGEND_LEFT - 40 - LEFT) / (die[2] - die[0])
    die_bottom = TOP + (die[3] - die[1]) * scale

    def point(x, y):
        return LEFT + (x - die[0]) * scale, TOP + (die[3] - y) * scale

    def rectangle(box):
        x0, y0 = point(box[0], box[3])
        x1, y1 = point(box[2], box[1])
        return f"rectangle {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}"

    # Draw each segment as a line along its middle. The box holds a half
    # width of extension at either end, which the length leaves out.
    lines = ["fill none", "stroke-antialias 0", "stroke-linecap butt"]
    lengths = {}
    for layer, colour, opacity in LAYERS:
        by_width = defaultdict(list)
        total = 0.0
        for x0, y0, x1, y1 in wires.get(layer, []):
            if x1 - x0 >= y1 - y0:
                width = y1 - y0
                middle = (y0 + y1) / 2
                start, end = point(x0, middle), point(x1, middle)
            else:
                width = x1 - x0
                middle = (x0 + x1) / 2
                start, end = point(middle, y0), point(middle, y1)
            total += (x1 - x0) + (y1 - y0) - 2 * width
            by_width[max(1, round(width * scale))].append(
                f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}")
        lengths[layer] = total
        lines += [f"stroke {colour}", f"stroke-opacity {opacity}"]
        for pixels in sorted(by_width):
            lines.append(f"stroke-width {pixels}")
            lines.extend(by_width[pixels])
        print(f"routed: {layer}: {len(wires.get(layer, []))} segments, {total:,.0f} um")
    lines += ["stroke-antialias 1", "stroke-opacity 1"]

    # supply straps as thin dashed lines along their middles
    counts = defaultdict(int)
    for _, layer, box in straps:
        style = next((entry for entry in STRAPS if entry[0] == layer), None)
        if style is None:
            continue
        counts[layer] += 1
        if box[2] - box[0] >= box[3] - box[1]:
            middle = (box[1] + box[3]) / 2
            start, end = point(box[0], middle), point(box[2], middle)
        else:
            middle = (box[0] + box[2]) / 2
            start, end = point(middle, box[1]), point(middle, box[3])
        lines += [f"stroke {style[1]}", "stroke-opacity 0.6", "stroke-width 1", f"stroke-dasharray {style[2]}",
                  f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}"]
    lines += ["stroke-dasharray none", "stroke-opacity 1"]
    print("routed: straps " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))

    # die and SRAM outlines
    lines += ["fill none", "stroke #000000", "stroke-width 2", rectangle(die)]
    lines.extend(rectangle(box) for _, _, box in macros)

    # Name the SRAMs in text with a white rim, to stand out from the wires.
    lines += [f"font {BOLD}", "font-size 14", "text-anchor middle"]
    for name, _, box in macros:
        x, y = point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        first, second = name.split(".", 1)
        texts = [f"text 0,-5 {quoted(first + '.')}", f"text 0,13 {quoted(second)}"]
        lines += ["push graphic-context", f"translate {x:.1f},{y:.1f}", "rotate -90",
                  "stroke #ffffff", "stroke-width 4", "fill #000000"] + texts
        lines += ["stroke none"] + texts + ["pop graphic-context"]

    # title
    lines += ["stroke none", "fill #000000", "text-anchor start", f"font {BOLD}", "font-size 24",
              f"text {LEFT},38 'sdeq routed layout'", f"font {FONT}", "font-size 17",
              f"text {LEFT},64 " + quoted(f"{arguments.get('label', outline['database'])}, die {die[2] - die[0]:.2f} x "
                                          f"{die[3] - die[1]:.2f} um, vias, fill, taps and rails not drawn")]

    # legend of the layers, top layer first
    x, y = LEGEND_LEFT, TOP + 10
    lines += [f"font {BOLD}", "font-size 19", f"text {x},{y} 'Signal wires'", f"font {FONT}", "font-size 17"]
    for layer, colour, _ in reversed(LAYERS):
        y += 28
        lines += ["stroke #404040", "stroke-width 1", f"fill {colour}", f"rectangle {x},{y - 14} {x + 20},{y + 2}",
                  "stroke none", "fill #000000", f"text {x + 30},{y} {quoted(f'{layer} ({lengths[layer]:,.0f} um)')}"]
    y += 45
    lines += [f"font {BOLD}", "font-size 19", f"text {x},{y} 'Supply straps'", f"font {FONT}", "font-size 17"]
    for layer, colour, dashes in STRAPS:
        y += 28
        lines += ["fill none", f"stroke {colour}", "stroke-width 1", f"stroke-dasharray {dashes}",
                  f"line {x},{y - 6} {x + 20},{y - 6}", "stroke-dasharray none", "stroke none", "fill #000000",
                  f"text {x + 30},{y} {quoted(f'{layer} ({counts[layer]})')}"]
    y += 45
    lines += ["stroke #000000", "stroke-width 2", "fill none", f"rectangle {x},{y - 14} {x + 20},{y + 2}",
              "stroke none", "fill #000000", f"text {x + 30},{y} 'SRAM macro ({len(macros)})'"]

    # scale bar of a round length near a fifth of the die width
    length = max(step * 10 ** power for power in range(-1, 4) for step in (1, 2, 5)
                 if step * 10 ** power <= (die[2] - die[0]) / 5)
    y += 50
    pixels = length * scale
    lines += ["fill #000000", f"rectangle {x},{y - 3} {x + pixels:.1f},{y + 3}",
              f"rectangle {x},{y - 10} {x + 2},{y + 10}", f"rectangle {x + pixels - 2:.1f},{y - 10} {x + pixels:.1f},{y + 10}",
              f"text {x},{y + 32} '{length:g} um'"]

    # canvas to fit the die and the legend
    height = int(max(die_bottom + 40, y + 50))
    header = [f"viewbox 0 0 {WIDTH} {height}", "fill white", f"rectangle 0,0 {WIDTH},{height}"]
    with open(arguments["mvg"], "w") as out:
        out.write("\n".join(header + lines) + "\n")
    print(f"routed: drawing of {WIDTH} x {height} pixels in {arguments['mvg']}, "
          f"{scale:.2f} pixels per um, {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()

# Flat gate-level netlist reader

import re
from collections import defaultdict

TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\]{},;.:=#~])",
    re.S)
ESCAPED, NAME, NUMBER = 2, 3, 4
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")

DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:\[[^\]]*\]\s*)?"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ASSIGN = re.compile(r"\bassign\s+(\w+)\s*=\s*(~?)\s*\(?\s*(\w+)\s*\)?\s*;")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins", "start", "end")

    def __init__(self, name, cell, start):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.start = start
        self.end = start


def plain(key):
    """A net or instance name as a reader would write it, without escapes."""
    return key.replace("\\", "")


def reference(key):
    """Verilog text for a net key."""
    if key.startswith("\\") and " [" not in key:
        return key + " "
    return key


def instance_text(instance):
    """Verilog text for an instance with single-bit pins."""
    pins = ",\n    ".join(f".{pin}({reference(key)})" for pin, key in instance.pins.items())
    return f"{instance.cell} {reference(instance.name)} ({pins});"


class Models:
    """Pin directions and buffer or inverter functions of the cell models."""

    def __init__(self, paths):
        self.directions = {}
        self.kinds = {}
        self.sequential = set()
        for path in paths:
            with open(path) as handle:
                text = COMMENT.sub(" ", handle.read())
            for match in MODULE.finditer(text):
                cell, body = match.group(1), match.group(2)
                pins = {}
                for direction, names in DECLARATION.findall(body):
                    for name in re.split(r"\s*,\s*", names.strip()):
                        pins[name] = direction
                self.directions[cell] = pins
                self.kinds[cell] = self._kind(pins, body)
                if re.search(r"\balways\b", body):
                    self.sequential.add(cell)

    @staticmethod
    def _kind(pins, body):
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or re.search(r"\balways\b", body):
            return None
        assigns = ASSIGN.findall(body)
        if len(assigns) != 1:
            return None
        target, invert, source = assigns[0]
        if target != outputs[0] or source != inputs[0]:
            return None
        return "inverter" if invert else "buffer"

    def direction(self, cell, pin):
        return self.directions[cell].get(pin.split("[")[0])


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self._tokens = self._tokenize()
        self._position = 0
        self._parse()
        del self._tokens

    # split the text into tokens, stopping on anything unexpected
    def _tokenize(self):
        tokens = []
        position = 0
        text = self.text
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self._fail(position, "unexpected text")
            position = match.end()
            kind = match.lastindex
            if kind == 1:
                continue
            tokens.append((kind, match.group(kind), match.start()))
        if position != len(text):
            self._fail(position, "unexpected text")
        tokens.append((0, "", len(text)))
        return tokens

    def _fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        excerpt = self.text[offset:offset + 60].split("\n")[0]
        raise NetlistError(f"{self.path}:{line}: {message} near '{excerpt}'")

    def _peek(self):
        return self._tokens[self._position]

    def _next(self):
        token = self._tokens[self._position]
        self._position += 1
        return token

    def _expect(self, text):
        token = self._next()
        if token[1] != text:
            self._fail(token[2], f"expected '{text}'")
        return token

    # An escaped name that needs no escape is the same as the plain name.
    def _name(self):
        token = self._next()
        if token[0] == ESCAPED and SIMPLE.fullmatch(token[1], 1):
            return token[1][1:]
        if token[0] not in (ESCAPED, NAME):
            self._fail(token[2], "expected a name")
        return token[1]

    def _number(self):
        token = self._next()
        if token[0] != NUMBER or "'" in token[1]:
            self._fail(token[2], "expected a number")
        return int(token[1])

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._next()
        msb = self._number()
        self._expect(":")
        lsb = self._number()
        self._expect("]")
        return msb, lsb

    def _parse(self):
        self._expect("module")
        self.top = self._name()
        self._expect("(")
        while self._next()[1] != ")":
            pass
        self._expect(";")
        while True:
            token = self._peek()
            if token[1] == "endmodule":
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self._declaration()
            elif token[1] == "assign":
                self._assign()
            elif token[0] in (ESCAPED, NAME):
                self._instance()
            else:
                self._fail(token[2], "unexpected statement")
        self._next()
        if self._peek()[0] != 0:
            self._fail(self._peek()[2], "a second module (the netlist must be flat)")

    def _declaration(self):
        kind = self._next()[1]
        bits = self._range()
        while True:
            name = self._name()
            if bits:
                self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)
            if self._next()[1] == ";":
                break

    # a net expression as a list of bit keys, most significant first
    def _expression(self):
        token = self._peek()
        if token[1] == "{":
            self._next()
            keys = []
            while True:
                keys.extend(self._expression())
                if self._next()[1] == "}":
                    return keys
        if token[0] == NUMBER:
            self._next()
            return self._constant(token)
        name = self._name()
        if self._peek()[1] == "[":
            self._next()
            first = self._number()
            if self._peek()[1] == ":":
                self._next()
                last = self._number()
                self._expect("]")
                step = -1 if first >= last else 1
                return [f"{name} [{bit}]" for bit in range(first, last + step, step)]
            self._expect("]")
            return [f"{name} [{first}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name} [{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def _constant(self, token):
        size, _, value = token[1].partition("'")
        if not value:
            self._fail(token[2], "unsized constant")
        base, digits = value[0].lower(), value[1:].replace("_", "").lower()
        if base != "b":
            if any(digit in "xz" for digit in digits):
                self._fail(token[2], "constant with unknown digits")
            digits = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b")
        width = int(size)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]

    def _assign(self):
        self._next()
        target = self._expression()
        self._expect("=")
        source = self._expression()
        self._expect(";")
        if len(target) != len(source):
            self._fail(self._tokens[self._position - 1][2], "assign of unequal widths")
        self.assigns.extend(zip(target, source))

    def _instance(self):
        cell = self._next()
        if self._peek()[1] == "#":
            self._fail(self._peek()[2], "parameterised instance")
        name = self._name()
        instance = Instance(name, cell[1], cell[2])
        if name in self.instances:
            self._fail(cell[2], f"instance {name} appears twice")
        self._expect("(")
        if self._peek()[1] != ")":
            while True:
                self._expect(".")
                pin = self._name()
                self._expect("(")
                keys = [] if self._peek()[1] == ")" else self._expression()
                self._expect(")")
                if len(keys) == 1:
                    instance.pins[pin] = keys[0]
                else:
                    for index, key in enumerate(keys):
                        instance.pins[f"{pin}[{len(keys) - 1 - index}]"] = key
                if self._peek()[1] != ",":
                    break
                self._next()
        self._expect(")")
        end = self._expect(";")
        instance.end = end[2] + 1
        self.instances[name] = instance

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name} [{bit}]" for bit in range(msb, lsb + step, step))
        return bits


class Graph:
    """Drivers and loads of every net, with the cell models' directions."""

    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        missing = defaultdict(int)
        for key in netlist.port_bits("input"):
            self.driver[key] = ("port", key)
        for key in netlist.port_bits("output"):
            self.outputs[key].append(key)
        for instance in netlist.instances.values():
            if instance.cell not in models.directions:
                if instance.pins:
                    missing[instance.cell] += 1
                continue
            for pin, key in instance.pins.items():
                direction = models.direction(instance.cell, pin)
                if direction == "output":
                    self._drive(key, (instance.name, pin))
                elif direction == "input":
                    self.loads[key].append((instance.name, pin))
                else:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
        for target, source in netlist.assigns:
            self._drive(target, ("assign", source))
            self.loads[source].append(("assign", target))
        if missing:
            names = ", ".join(f"{cell} ({count})" for cell, count in sorted(missing.items()))
            raise NetlistError(f"no simulation model for connected cells: {names}")

    def _drive(self, key, source):
        if key.startswith("1'b"):
            return
        if key in self.driver:
            raise NetlistError(f"net {plain(key)} has two drivers")
        self.driver[key] = source

    def kind(self, name):
        return self.models.kinds.get(self.netlist.instances[name].cell)

    def through(self, name):
        """Input and output pins of a buffer or inverter instance."""
        pins = self.models.directions[self.netlist.instances[name].cell]
        source = next(pin for pin, direction in pins.items() if direction == "input")
        target = next(pin for pin, direction in pins.items() if direction == "output")
        return source, target

    def source(self, key, limit=64):
        """The pin behind a net through buffers, inverters and assigns, with
        the number of inversions: ((instance or 'port', pin), inversions)."""
        inversions = 0
        for _ in range(limit):
            driver = self.driver.get(key)
            if driver is None:
                return None, inversions
            owner, pin = driver
            if owner == "port":
                return driver, inversions
            if owner == "assign":
                key = pin
                continue
            kind = self.kind(owner)
            if kind is None:
                return driver, inversions
            inversions += kind == "inverter"
            source, _ = self.through(owner)
            key = self.netlist.instances[owner].pins.get(source)
            if key is None:
                return None, inversions
        raise NetlistError(f"buffer chain longer than {limit} cells behind {plain(key)}")

    def sinks(self, key, limit=64):
        """Every pin and output port that a net reaches through buffers,
        inverters and assigns, as (instance or 'port', pin, inversions)."""
        found = []
        frontier = [(key, 0)]
        seen = {key}
        for _ in range(limit):
            if not frontier:
                return found
            following = []
            for net, inversions in frontier:
                for port in self.outputs.get(net, ()):
                    found.append(("port", port, inversions))
                for owner, pin in self.loads.get(net, ()):
                    if owner == "assign":
                        following.append((pin, inversions))
                        continue
                    kind = self.kind(owner)
                    if kind is None:
                        found.append((owner, pin, inversions))
                        continue
                    _, target = self.through(owner)
                    out = self.netlist.instances[owner].pins.get(target)
                    if out is not None and out not in seen:
                        seen.add(out)
                        following.append((out, inversions + (kind == "inverter")))
            frontier = following
        raise NetlistError(f"buffer tree deeper than {limit} cells after {plain(key)}")

# Flat gate-level netlist reader

import hashlib
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(pin):
    """Output pins of the kit's cells and of the SRAM macros (rdata_out)."""
    return pin in OUTPUT_PINS or pin.split("[")[0].endswith("_out")


def bit_name(text):
    """Normalize one bit reference: escaped names lose their backslash."""
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if match.group(2):
            return match.group(1) + match.group(2)
        return match.group(1)
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.cells = {}          # name -> (master, {pin: bit})
        self.widths = {}         # vector name -> (msb, lsb)
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}        # bit -> bit it equals
        self._read(path)
        self._resolve()
        self._index()

    def _expand(self, ref):
        ref = ref.strip()
        if re.match(r"^\d+'[hbd]", ref):
            size, value = re.match(r"^(\d+)'[hbd](\S+)$", ref).groups()
            bits = bin(int(value, 16 if "'h" in ref else 2 if "'b" in ref else 10))[2:]
            bits = bits.zfill(int(size))
            return ["CONST" + b for b in bits]
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$", ref)
        if not match:
            raise ValueError(f"cannot read the reference '{ref}'")
        name = bit_name(match.group(1))
        if match.group(2) is None:
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        msb = int(match.group(3))
        lsb = int(match.group(5)) if match.group(5) is not None else msb
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def _concat(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = [p for p in re.split(r",(?![^\[]*\])", text[1:-1])]
            bits = []
            for part in parts:
                bits += self._expand(part)
            return bits
        return self._expand(text)

    def _read(self, path):
        text = open(path).read()
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("module") or statement.startswith("endmodule"):
                if statement.startswith("endmodule"):
                    statement = statement[len("endmodule"):].strip()
                    if not statement:
                        continue
                else:
                    continue
            statement = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
            declaration = re.match(r"^(wire|input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*$", statement)
            if declaration:
                kind, _, msb, lsb, name = declaration.groups()
                name = bit_name(name)
                if msb is not None:
                    self.widths[name] = (int(msb), int(lsb))
                if kind in ("input", "output"):
                    bits = self._expand(name)
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                lbits = self._concat(left)
                rbits = self._concat(right)
                if len(lbits) != len(rbits):
                    raise ValueError(f"widths differ in '{statement[:80]}'")
                for l, r in zip(lbits, rbits):
                    self.aliases[l] = r
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if instance:
                master, name, body = instance.groups()
                pins = {}
                for pin, ref in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, flags=re.S):
                    ref = ref.strip()
                    if not ref:
                        continue
                    bits = self._concat(ref)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                        continue
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.cells[bit_name(name)] = (master, pins)
                continue
            raise ValueError(f"cannot read the statement '{statement[:80]}'")

    def canonical(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 100:
                raise ValueError(f"alias loop at {bit}")
        return bit

    def _resolve(self):
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.canonical(pins[pin])

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                if is_output(pin):
                    if bit in self.driver:
                        raise ValueError(f"{bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or TIE.match(master))


class ConeHash:
    """A structural key of each bit: its driver's master and the keys of the
    driver's inputs, down to registers, clock gates, macros, ties and ports.
    Equal keys in two netlists mean the same function of the same leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.keys = {}

    def key(self, bit):
        if bit in self.keys:
            return self.keys[bit]
        netlist = self.netlist
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            if top.startswith("CONST"):
                self.keys[top] = top
                stack.pop()
                continue
            if top not in netlist.driver:
                if top in netlist.inputs:
                    self.keys[top] = "PORT:" + top
                else:
                    self.keys[top] = "UNDRIVEN:" + top
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            if netlist.is_leaf_cell(name):
                if TIE.match(master):
                    self.keys[top] = "TIE:" + ("1" if "HI" in master else "0")
                else:
                    self.keys[top] = f"LEAF:{name}:{pin}"
                stack.pop()
                continue
            inputs = sorted((p, b) for p, b in pins.items() if not is_output(p))
            missing = [b for p, b in inputs if b not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            # the master without its threshold-voltage flavour and drive
            function = re.sub(r"x[\dp]+_ASAP7_75t_\w+$", "", master)
            text = function + ":" + pin + " " + " ".join(f"{p}={self.keys[b]}" for p, b in inputs)
            self.keys[top] = hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.keys[bit]

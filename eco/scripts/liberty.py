# Cell functions from Liberty, evaluated on bit-parallel patterns

import gzip
import re


def read_functions(paths):
    """{cell: {output pin: function text}} from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, flags=re.S):
            pins = {}
            for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, flags=re.S):
                pins[pin] = function
            if pins:
                functions[cell] = pins
    return functions


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!'&*|+^]|[01])")


def evaluate(function, values, mask):
    """Evaluate a Liberty function on integers holding one pattern per bit."""
    tokens = TOKEN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{function}'")
        elif token == "!":
            value = mask & ~primary()
        elif token == "1":
            value = mask
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in (")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read '{function}'")
    return result


def to_smt(function, operands):
    """A Liberty function as an SMT-LIB Boolean term over the operands' terms."""
    tokens = TOKEN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            term = disjunction()
            take()
        elif token == "!":
            term = f"(not {primary()})"
        elif token == "1":
            term = "true"
        elif token == "0":
            term = "false"
        else:
            term = operands[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        term = conjunction()
        while peek() == "^":
            take()
            term = f"(xor {term} {conjunction()})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return disjunction()

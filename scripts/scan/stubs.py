#!/usr/bin/env python3
# Empty modules for physical-only cells

import re
import sys

from netlist import COMMENT

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;", re.M)
DEFINED = re.compile(r"\bmodule\s+(\w+)")


def main():
    if len(sys.argv) < 3:
        print("usage: stubs.py NETLIST MODEL...", file=sys.stderr)
        return 2
    netlist, models = sys.argv[1], sys.argv[2:]
    defined = set()
    for path in models:
        with open(path) as handle:
            defined.update(DEFINED.findall(COMMENT.sub(" ", handle.read())))
    with open(netlist) as handle:
        cells = set(INSTANCE.findall(handle.read())) - defined

    # Tap, filler and decap cells have no Liberty view and no pins.
    print("// Physical-only cells\n")
    for cell in sorted(cells):
        print(f"module {cell} ();\nendmodule\n")
    print(f"stubs: {len(cells)} physical-only cell types {' '.join(sorted(cells))}".rstrip(), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Cut a VCD to a time window

import re
import sys
import time

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def signal_id(line):
    if line[0] in "bBrR":
        return line.split()[1]
    return line[1:].strip()


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: vcd_window.py IN.vcd OUT.vcd START_NS END_NS")
    source, target = sys.argv[1], sys.argv[2]
    start_ns, end_ns = float(sys.argv[3]), float(sys.argv[4])
    began = time.time()

    with open(source) as vcd, open(target, "w") as out:
        # copy the header and find the time unit
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        out.writelines(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(header))
        if not match:
            sys.exit(f"vcd_window: no timescale in {source}")
        unit = int(match.group(1)) * UNITS[match.group(2)]
        start = round(start_ns * 1e-9 / unit)
        end = round(end_ns * 1e-9 / unit)

        # Collect the values in force at the window's start. Changes at the
        # start itself belong to the initial state, so the window is (start, end].
        values = {}
        now = 0
        pending = None
        for line in vcd:
            if line[0] == "#":
                now = int(line[1:])
                if now > start:
                    pending = line
                    break
            elif line[0] == "$" or not line.strip():
                continue
            else:
                values[signal_id(line)] = line

        # The parser counts no transition in the initial values.
        out.write(f"#{start}\n$dumpvars\n")
        out.writelines(values.values())
        out.write("$end\n")

        # copy the changes inside the window
        changes = 0
        if pending is not None and now <= end:
            out.write(pending)
            for line in vcd:
                if line[0] == "#":
                    now = int(line[1:])
                    if now > end:
                        break
                elif line[0] != "$":
                    changes += 1
                out.write(line)
        if now != end:
            out.write(f"#{end}\n")

    print(f"vcd_window: {target}: {start_ns:.3f} to {end_ns:.3f} ns, "
          f"{len(values)} signals, {changes} changes, {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Power windows from the bench logs

import re
import sys

PERIOD_NS = 1.111

# Gaps and traffic are trimmed by this many clk cycles at each end, so that
# no window holds the first or last beat's handshakes or a gate enable in flight.
MARGIN = 32


def read_log(path):
    figures, tvalid, apb = {}, [], []
    for line in open(path):
        words = line.split()
        if line.startswith("FIGURE"):
            figures[words[1]] = float(words[2])
        elif line.startswith("TRACE tvalid"):
            tvalid.append((float(words[3]), words[2]))
        elif line.startswith("TRACE apb"):
            apb.append(float(words[2]))
        elif line.startswith("TRACE copy") and (words[6] != "0" or words[9] != "0"):
            print(f"windows: {path}: the traced copy differs from the dut")
    if not re.search(r"^BENCH PASS$", open(path).read(), re.M):
        sys.exit(f"windows: {path} did not pass the bench, so its activity is not used")
    return figures, tvalid, apb


def edges(tvalid, bit, value):
    states = [(0.0, "00")] + tvalid
    return [t for (t, pair), (_, before) in zip(states[1:], states)
            if pair[bit] == value and before[bit] != value]


def check_quiet(name, apb, start, end):
    inside = [t for t in apb if start <= t <= end]
    if inside:
        sys.exit(f"windows: {name}: APB access at {inside[0]:.3f} ns inside the window")


def main():
    logs = dict(arg.split("=", 1) for arg in sys.argv[1:])
    margin = MARGIN * PERIOD_NS
    windows = []

    # full load: the workload's own measurement window
    figures, tvalid, apb = read_log(logs["workload"])
    windows.append(("full", "workload", figures["measure_start_ns"], figures["measure_end_ns"],
                    "MEASURE window of the workload run"))

    # idle: the longest gap in branch A's traffic, trimmed
    figures, tvalid, apb = read_log(logs["idle"])
    gaps = []
    rises = edges(tvalid, 0, "1")
    for fall in edges(tvalid, 0, "0"):
        later = [t for t in rises if t > fall]
        if later:
            gaps.append((later[0] - fall, fall, later[0]))
    length, fall, rise = max(gaps)
    start, end = fall + margin, rise - margin
    check_quiet("idle", apb, start, end)
    windows.append(("idle", "idle", start, end,
                    f"gap of {length / PERIOD_NS:.0f} clk cycles, APB quiet"))

    # partial: branch A alone after branch B has fallen quiet, trimmed
    figures, tvalid, apb = read_log(logs["partial"])
    b_fall = edges(tvalid, 1, "0")[-1]
    a_fall = min(t for t in edges(tvalid, 0, "0") if t > b_fall)
    start, end = b_fall + margin, a_fall - margin
    check_quiet("partial", apb, start, end)
    windows.append(("partial", "partial", start, end,
                    "branch B disabled and quiet, full rate on A"))

    with open(logs["out"], "w") as out:
        for name, test, start, end, how in windows:
            print(f"windows: {name:8s} {test:9s} {start:10.3f} to {end:10.3f} ns "
                  f"({(end - start) / PERIOD_NS:6.0f} cycles), {how}")
            out.write(f"{name} {test} {start:.3f} {end:.3f}\n")


if __name__ == "__main__":
    main()

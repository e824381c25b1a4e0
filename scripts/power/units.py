#!/usr/bin/env python3
# Standard-cell power per unit and the load ratios

import csv
import sys
from collections import defaultdict

MACROS = ("fakeregfile", "fakeram")


def read_map(path):
    with open(path) as file:
        return {row["instance"]: row["unit"] for row in csv.DictReader(file, delimiter="\t")}


def group_of(unit):
    if unit.endswith("_a"):
        return "A"
    if unit.endswith("_b"):
        return "B"
    return "S"


def kind_of(cell):
    if cell.startswith(MACROS):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    return "cell"


def read_window(path, unit_of):
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    macros = [0.0, 0.0, 0.0, 0.0]
    counts = defaultdict(lambda: defaultdict(int))
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            kind = kind_of(row["cell"])
            unit = unit_of[row["instance"]]
            counts[unit][kind] += 1
            target = macros if kind == "macro" else units[unit]
            for index, value in enumerate(power):
                target[index] += value
    return units, macros, counts


def verdict(path):
    lines = open(path).read().splitlines()
    found = [line.split()[1] for line in lines if line.startswith("BENCH ")]
    copy = [line.split() for line in lines if line.startswith("TRACE copy")]
    result = found[-1] if found else "no verdict"
    if not copy or copy[-1][6] != "0" or copy[-1][9] != "0":
        result += " (traced copy differs)"
    return result


def ratio(part, whole):
    return part / whole if whole else 0.0


def main():
    paths = dict(arg.split("=", 1) for arg in sys.argv[1:])
    idle_limit = float(paths["idle_limit"]) / 100
    partial_limit = float(paths["partial_limit"]) / 100
    unit_of = read_map(paths["map"])
    full, full_macros, counts = read_window(paths["full"], unit_of)
    idle, idle_macros, _ = read_window(paths["idle"], unit_of)
    partial, partial_macros, _ = read_window(paths["partial"], unit_of)
    order = sorted(full, key=lambda unit: (group_of(unit), -full[unit][3]))

    lines = []
    runs = [key[4:] for key in paths if key.startswith("log_")]
    lines.append("Bench on the netlist: " + ", ".join(f"{run} {verdict(paths['log_' + run])}" for run in runs))
    for line in open(paths["windows"]):
        name, run, start, end = line.split()
        lines.append(f"{name:8s} window: {run} run, {start} to {end} ns")
    lines.append("")
    heading = (f"{'unit':18s} {'grp':3s} {'cells':>6s} {'flops':>6s} {'gates':>5s} "
               f"{'int_mW':>8s} {'sw_mW':>8s} {'leak_mW':>8s} {'total_mW':>8s} {'idle':>6s} {'partial':>7s}")
    lines.append(f"Parasitics: {paths['parasitics']}")
    lines.append("")
    lines.append("Full-load standard-cell power per unit, TT corner. Idle and partial give")
    lines.append("each unit's power in that window over its full-load power. Cells named by number alone")
    lines.append("are counted with the unit whose registers they feed (unit_map.tsv).")
    lines.append("")
    lines.append(heading)
    lines.append("-" * len(heading))

    # per unit
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    totals = defaultdict(int)
    for unit in order:
        count = counts[unit]
        internal, switching, leakage, total = full[unit]
        idle_total, partial_total = idle[unit][3], partial[unit][3]
        group = group_of(unit)
        groups[group][0] += total
        groups[group][1] += idle_total
        groups[group][2] += partial_total
        cells = count["cell"] + count["flop"] + count["gate"]
        for kind, number in (("cells", cells), ("flops", count["flop"]), ("gates", count["gate"])):
            totals[kind] += number
        lines.append(f"{unit:18s} {group:3s} {cells:6d} {count['flop']:6d} {count['gate']:5d} "
                     f"{internal * 1e3:8.3f} {switching * 1e3:8.3f} {leakage * 1e3:8.3f} {total * 1e3:8.3f} "
                     f"{ratio(idle_total, total):6.1%} {ratio(partial_total, total):7.1%}")

    # standard cells and macros
    full_total = [sum(full[unit][index] for unit in full) for index in range(4)]
    idle_total = sum(idle[unit][3] for unit in idle)
    partial_total = sum(partial[unit][3] for unit in partial)
    lines.append("-" * len(heading))
    lines.append(f"{'standard cells':22s} {totals['cells']:6d} {totals['flops']:6d} {totals['gates']:5d} "
                 + " ".join(f"{value * 1e3:8.3f}" for value in full_total)
                 + f" {ratio(idle_total, full_total[3]):6.1%} {ratio(partial_total, full_total[3]):7.1%}")
    macro_count = sum(count["macro"] for count in counts.values())
    lines.append(f"{'SRAM macros (apart)':22s} {macro_count:6d} {'':6s} {'':5s} "
                 + " ".join(f"{value * 1e3:8.3f}" for value in full_macros)
                 + f" {ratio(idle_macros[3], full_macros[3]):6.1%} {ratio(partial_macros[3], full_macros[3]):7.1%}")

    # ratios of standard-cell power
    idle_ratio = ratio(idle_total, full_total[3])
    partial_ratio = ratio(partial_total, full_total[3])
    lines.append("")
    lines.append(f"idle / full     {idle_ratio:6.1%}   target at most {idle_limit:.0%}: "
                 f"{'met' if idle_ratio <= idle_limit else 'missed'}")
    lines.append(f"partial / full  {partial_ratio:6.1%}   target at most {partial_limit:.0%}: "
                 f"{'met' if partial_ratio <= partial_limit else 'missed'}")

    # shared logic against the branches
    a_full, b_full, s_full = groups["A"][0], groups["B"][0], groups["S"][0]
    k_b = groups["B"][2]
    bound = a_full / 2 - 2.5 * k_b
    lines.append("")
    lines.append(f"{'group':6s} {'full_mW':>8s} {'share':>6s} {'idle_mW':>8s} {'partial_mW':>10s}")
    for group in ("A", "B", "S"):
        full_power, idle_power, partial_power = groups[group]
        lines.append(f"{group:6s} {full_power * 1e3:8.3f} {ratio(full_power, full_total[3]):6.1%} "
                     f"{idle_power * 1e3:8.3f} {partial_power * 1e3:10.3f}")
    lines.append(f"kB (branch B in partial load) = {k_b * 1e3:.3f} mW, "
                 f"{ratio(k_b, b_full):.1%} of B at full load")
    lines.append(f"S = {s_full * 1e3:.3f} mW against A/2 - (5/2)kB = {bound * 1e3:.3f} mW: "
                 f"{'met' if s_full <= bound else 'missed'}")

    # the figures that power-check reads
    with open(paths["ratios"], "w") as out:
        out.write(f"full_mw {full_total[3] * 1e3:.4f}\n")
        out.write(f"idle_mw {idle_total * 1e3:.4f}\n")
        out.write(f"partial_mw {partial_total * 1e3:.4f}\n")
        out.write(f"idle_percent {idle_ratio * 100:.2f}\n")
        out.write(f"partial_percent {partial_ratio * 100:.2f}\n")

    text = "\n".join(lines) + "\n"
    with open(paths["out"], "w") as out:
        out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()

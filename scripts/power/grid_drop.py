#!/usr/bin/env python3
"""Worst static drop per rail from the voltage files of grid_trial.tcl."""
import csv
import sys

SUPPLY = 0.7


def worst(path, rail):
    """Return the worst node and the worst standard-cell node of one rail."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"grid_drop: {path} has no nodes")
    def drop(row):
        volts = float(row["Voltage"])
        return SUPPLY - volts if rail == "VDD" else volts
    rows.sort(key=drop, reverse=True)
    cells = [row for row in rows if not row["Instance"].endswith("u_macro")]
    return rows[0], drop(rows[0]), drop(cells[0])


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: grid_drop.py FOLDER")
    for rail in ("VDD", "VSS"):
        row, node, cell = worst(f"{sys.argv[1]}/{rail}.voltage.csv", rail)
        print(f"{rail}: worst {node / SUPPLY * 100:.2f}% at {row['Instance']} "
              f"({row['X location']}, {row['Y location']}), "
              f"standard cells {cell / SUPPLY * 100:.2f}%")


if __name__ == "__main__":
    main()

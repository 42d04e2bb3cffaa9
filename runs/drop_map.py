#!/usr/bin/env python3
"""Static drop map by tile from a sign-off voltage report (ir/NET.voltage.csv)."""
import csv
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V TILE_UM TITLE")
    path, net, supply, tile, title = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    worst = {}
    rows = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = supply - volts if net.upper().startswith("VDD") else volts
            key = (int(x // tile), int(y // tile))
            worst[key] = max(worst.get(key, 0.0), drop)
            rows += 1
    if not rows:
        sys.exit(f"{path}: no voltage rows")
    columns = range(max(k[0] for k in worst) + 1)
    lines = range(max(k[1] for k in worst) + 1)
    cells = [["y \\ x (um)"] + [f"{int(c * tile)}" for c in columns]]
    for line in reversed(lines):
        cells.append([f"{int(line * tile)}"] +
                     [f"{100 * worst[(c, line)] / supply:.2f}" if (c, line) in worst else "" for c in columns])
    widths = [max(len(r[i]) for r in cells) for i in range(len(cells[0]))]
    rule = " ".join("=" * w for w in widths)
    print(f".. table:: {title}, worst drop in % of {supply:g} V by {tile:g} um tile, {rows} pins\n")
    print("   " + rule)
    print("   " + " ".join(v.rjust(w) for v, w in zip(cells[0], widths)))
    print("   " + rule)
    for r in cells[1:]:
        print("   " + " ".join(v.rjust(w) for v, w in zip(r, widths)))
    print("   " + rule)


if __name__ == "__main__":
    main()

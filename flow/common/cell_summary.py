#!/usr/bin/env python3
"""Synthesized cell counts"""

import argparse
import re
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description="Sum a cell usage report by kind and threshold.")
    parser.add_argument("report")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    cells = area = registers = clock_gates = 0
    by_threshold = {name: 0 for name in THRESHOLDS.values()}
    for line in Path(args.report).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] == "-":
            continue
        count, cell_area, cell = int(fields[0]), float(fields[1]), fields[2]
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not match:
            continue
        cells += count
        area += cell_area
        by_threshold[THRESHOLDS[match.group(1)]] += count
        if cell.startswith(("DFF", "SDF")):
            registers += count
        if cell.startswith("ICG"):
            clock_gates += count

    if cells == 0:
        raise SystemExit(f"cell_summary: no cells in {args.report}")
    print(f"cells {cells}")
    print(f"area_um2 {area:.1f}")
    print(f"registers {registers}")
    print(f"clock_gates {clock_gates}")
    for name, count in by_threshold.items():
        print(f"{name.lower()}_pct {100 * count / cells:.1f}")
    if 100 * by_threshold["SLVT"] / cells > args.slvt_limit:
        raise SystemExit(f"cell_summary: SLVT share above {args.slvt_limit}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of a level's spare cells"""

import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_c\d+_")


def main():
    parser = argparse.ArgumentParser(description="Split the per-instance power table of a sign-off run "
                                                 "into the level's spare cells and its other cells.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    print(f"spare power {args.label}: reading {args.table}", flush=True)
    totals = {"spares": [0, 0.0, 0.0, 0.0, 0.0], "other": [0, 0.0, 0.0, 0.0, 0.0]}
    try:
        with open(args.table, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            group = totals["spares" if SPARE.match(row["instance"]) else "other"]
            group[0] += 1
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), start=1):
                group[index] += float(row[key])
    except (OSError, KeyError, ValueError) as error:
        print(f"spare power {args.label}: FAIL cannot read the table: {error}")
        return 1
    if not rows or totals["spares"][0] == 0:
        print(f"spare power {args.label}: FAIL no spare cells in the table")
        return 1

    print(f"spare power {args.label}: {'group':<8} {'cells':>7} {'internal':>10} {'switching':>10} "
          f"{'leakage':>10} {'total':>10}  (mW)")
    for name, (count, internal, switching, leakage, total) in totals.items():
        print(f"spare power {args.label}: {name:<8} {count:>7} {internal * 1e3:>10.4f} {switching * 1e3:>10.4f} "
              f"{leakage * 1e3:>10.4f} {total * 1e3:>10.4f}")
    print(f"FIGURE spare_power_mw {totals['spares'][4] * 1e3:.4f}")
    print(f"FIGURE power_without_spares_mw {totals['other'][4] * 1e3:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

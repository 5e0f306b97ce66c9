#!/usr/bin/env python3
# SLVT share of a netlist
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")
CELL_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
MASTER = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count_flavours(path, top):
    counts = Counter()
    module = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                continue
            if words[0] == "endmodule":
                module = None
                continue
            if module != top or words[0] in KEYWORDS:
                continue
            found = CELL_LINE.match(line)
            if not found:
                continue
            master = found.group(1)
            kit_cell = MASTER.match(master)
            if kit_cell is None:
                counts["other:" + master] += 1
                continue
            if kit_cell.group(1).startswith(PHYSICAL):
                continue
            counts[FLAVOURS[kit_cell.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-pct", type=float, default=35.0)
    parser.add_argument("--allow-macro", action="append", default=[])
    args = parser.parse_args()

    print(f"slvt_share: reading {args.netlist} (module {args.top})")
    counts = count_flavours(args.netlist, args.top)

    # Reject instances of cells that are neither kit cells nor named macros
    unknown = [name for name in counts if name.startswith("other:") and name[6:] not in args.allow_macro]
    if unknown:
        print("slvt_share: FAIL unknown cell masters: " + ", ".join(sorted(unknown)[:10]))
        return 1

    kit_cells = sum(counts[flavour] for flavour in FLAVOURS.values())
    if kit_cells == 0:
        print("slvt_share: FAIL no kit cells found in module " + args.top)
        return 1

    share = 100.0 * counts["SLVT"] / kit_cells
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"slvt_share: {flavour:5s} {counts[flavour]:8d}")
    print(f"FIGURE slvt_pct {share:.2f}")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"slvt_share: {verdict} {share:.2f}% of {kit_cells} cells are SLVT (limit {args.max_pct}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

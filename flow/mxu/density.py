#!/usr/bin/env python3
# Cell density of the top's regions

import argparse
import json
import re


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_cells(def_file, sizes):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if not place or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        cells.append((match.group(2), x + width / 2, y + height / 2, width * height))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    sizes = read_sizes(args.lef)
    cells = read_cells(args.def_file, sizes)
    die_width, die_height = plan["die"][2], plan["die"][3]
    array_x = plan["control_width"]
    regions = {"control": (0.0, 0.0, array_x, die_height)}
    for name, (low, high) in [("spine_a", plan["spines"]["a"]), ("middle", plan["middle"]),
                              ("spine_b", plan["spines"]["b"])]:
        regions[name] = (array_x, low, die_width, high)
    regions.update({f"fence {name}": tuple(box) for name, box in plan["fences"].items()})

    # Sum cell area by region; taps count, since they take rows like any cell
    with open(args.out, "w") as out:
        out.write("# placed cells by region: count, area in um2, region area, density\n")
        for name, (x0, y0, x1, y1) in regions.items():
            inside = [cell for cell in cells if x0 <= cell[1] < x1 and y0 <= cell[2] < y1
                      and cell[0] != plan["tile"]["name"]]
            area = sum(cell[3] for cell in inside)
            region_area = (x1 - x0) * (y1 - y0)
            out.write(f"{name:16s} {len(inside):7d} {area:9.1f} {region_area:9.1f} {100 * area / region_area:5.1f}%\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()

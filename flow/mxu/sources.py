#!/usr/bin/env python3
# Bump feed points of the top supply mesh

import argparse
import json
import re
import sys


def read_straps(def_file, layer):
    """Center line, width and span of each strap of the layer, by net, in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if not wire or net is None:
            continue
        width, x0, y0, x1, y1 = wire.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 != x1:
            continue
        low, high = sorted((int(y0), int(y1)))
        straps.setdefault(net, []).append((int(x0) / units, int(width) / units, low / units, high / units))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the supply mesh")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--points", type=int, default=3, help="feed points along each strap under a pad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bumps", help="folder for one file of bump squares a net, for the router's drop analysis")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD at the typical corner, in volts")
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    pad = plan["bump"]["pad"]
    straps = read_straps(args.def_file, args.layer)

    # Feed each bump at points spread along every strap of its net that lies wholly under its pad
    sources = {}
    for bump in plan["bump"]["bumps"]:
        points = []
        for x, width, low, high in straps.get(bump["net"], []):
            if abs(x - bump["x"]) + width / 2 > pad / 2:
                continue
            for index in range(args.points):
                y = bump["y"] - pad / 2 + pad * (index + 0.5) / args.points
                if low <= y <= high:
                    points.append([args.layer, round(x, 3), round(y, 3)])
        if not points:
            sys.exit(f"sources: no {bump['net']} strap under the bump at {bump['x']}, {bump['y']}")
        sources.setdefault(bump["net"], []).extend(points)

    with open(args.out, "w") as out:
        out.write("# Bump feed points of the supply mesh, written by flow/mxu/sources.py\n")
        out.write("[power]\n")
        for net in sorted(sources):
            rows = ",\n".join(f"  [\"{layer}\", {x}, {y}]" for layer, x, y in sources[net])
            out.write(f"sources.{net} = [\n{rows},\n]\n")
    if args.bumps:
        for net in sources:
            volts = args.supply if net == "VDD" else 0.0
            with open(f"{args.bumps}/bumps_{net}.txt", "w") as out:
                for bump in plan["bump"]["bumps"]:
                    if bump["net"] == net:
                        out.write(f"{bump['x']}, {bump['y']}, {pad}, {volts}\n")
    for net in sorted(sources):
        bumps = sum(1 for bump in plan["bump"]["bumps"] if bump["net"] == net)
        print(f"sources: {net} {bumps} bumps, {len(sources[net])} feed points on {args.layer}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Lane tile floorplan"""

import argparse
import math
import re
from pathlib import Path

# ASAP7 grid, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M3_PITCH = 0.036
M3_OFFSET = 0.009
TAP_AREA = 0.054 * 0.27
TAP_DISTANCE = 25.0

# Scan flops are 0.27 um wider than the plain flops they replace
SCAN_SWAP_WIDTH = 0.27

# Outline targets
UTILIZATION = 0.60
ASPECT = 2.0

# Die width snaps to 0.432 um, a whole number of sites and of M3, M4 and M5 tracks.
# Height snaps to two rows, so that the bottom and top rails are the same net and
# a mirrored copy keeps the rail order.
WIDTH_GRID = 0.432
HEIGHT_GRID = 2 * ROW_HEIGHT
MARGIN_X = 0.864
MARGIN_Y = 4 * ROW_HEIGHT

# Pins run along the south edge, west to east. Even 16-bit chunks of the
# broadcast feed DPU0 and odd ones DPU1, so each half sits over its unit, with the
# register-file ports and the controls between them.
PIN_GROUPS = [
    ("bcst_dpu0", lambda ports: chunks(ports, "bcst_data", parity=0)),
    ("rdo", lambda ports: bits(ports, "rdo_data")),
    ("scan", lambda ports: bits(ports, "scan_in") + ["scan_en"] + bits(ports, "scan_out")),
    ("clk", lambda ports: ["clk"]),
    ("rst_n", lambda ports: ["rst_n"]),
    ("ctl", lambda ports: [name for port in ports if port.startswith("ctl_") for name in bits(ports, port)]),
    ("ldw", lambda ports: bits(ports, "ldw_valid") + bits(ports, "ldw_addr") + bits(ports, "ldw_data")),
    ("bcst_dpu1", lambda ports: chunks(ports, "bcst_data", parity=1)),
]
GROUP_GAP = 4
EDGE_KEEPOUT = 1.0


def bits(ports, name):
    width = ports[name]
    if width == 0:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def chunks(ports, name, parity):
    width = ports[name]
    return [f"{name}[{index}]" for index in range(width) if (index // 16) % 2 == parity]


def read_ports(netlist, top):
    """Port widths of the top module; 0 marks a scalar."""
    text = Path(netlist).read_text()
    module = re.search(rf"module\s+{re.escape(top)}\b(.*?)endmodule", text, re.S)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
        for name in match.group(5).split(","):
            ports[name.strip()] = width
    return ports


def read_cells(report):
    """Cell count, total area and the area of plain flops by count."""
    cells = area = flops = 0
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            cells, area = int(fields[0]), float(fields[1])
        elif len(fields) == 3 and fields[2].startswith("DFFHQN"):
            flops += int(fields[0])
    return cells, area, flops


def read_widths(lefs):
    """Cell widths in um from the kit's cell LEFs."""
    widths = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                widths[name] = float(fields[1])
                name = None
    return widths


def cluster_area(mix, widths):
    """Area of one spare cluster: the mix and its tie cell."""
    fields = mix.split()
    if len(fields) % 3:
        raise SystemExit(f"floorplan: spare mix is not type, cell and count: {mix}")
    cells = [("tielo", "TIELOx1_ASAP7_75t_R", 1)] + [
        (fields[i], fields[i + 1], int(fields[i + 2])) for i in range(0, len(fields), 3)]
    missing = [cell for _, cell, _ in cells if cell not in widths]
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {missing}")
    return sum(widths[cell] * ROW_HEIGHT * count for _, cell, count in cells)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mxu_tile")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    parser.add_argument("--spare-mix", required=True, help="spare cluster: type, cell and count for each kind")
    parser.add_argument("--spare-pitch", type=float, required=True, help="largest cell of the spare grid, um")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    args = parser.parse_args()

    # Size the core from the scanned cell area, the spares and the taps. The
    # spares stand on a grid over the registers, which fill the whole core.
    cells, area, flops = read_cells(args.cells)
    scanned_area = area + flops * SCAN_SWAP_WIDTH * ROW_HEIGHT
    spare_cluster = cluster_area(args.spare_mix, read_widths(args.cell_lef))
    core_area = scanned_area / UTILIZATION
    for _ in range(4):
        height = snap_up(math.sqrt(core_area / ASPECT), HEIGHT_GRID)
        width = snap_up(core_area / height, WIDTH_GRID)
        rows = round(height / ROW_HEIGHT)
        taps = rows * (math.ceil(width / TAP_DISTANCE) + 2)
        clusters = math.ceil(width / args.spare_pitch) * math.ceil(height / args.spare_pitch)
        spare_area = clusters * spare_cluster
        core_area = (scanned_area + spare_area + taps * TAP_AREA) / UTILIZATION
    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y
    utilization = (scanned_area + spare_area + taps * TAP_AREA) / (width * height)
    print(f"floorplan: {cells} cells, {area:.1f} um2, {flops} flops, {scanned_area:.1f} um2 with scan")
    print(f"floorplan: {clusters} spare clusters of {spare_cluster:.2f} um2, {spare_area:.1f} um2")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {width:.3f} x {height:.3f} um "
          f"in {rows} rows, utilization {100 * utilization:.1f}% with the spares")

    # Spread the pins evenly along the south edge, group by group
    ports = read_ports(args.netlist, args.top)
    groups = [(name, pick(ports)) for name, pick in PIN_GROUPS]
    named = {pin for _, pins in groups for pin in pins}
    expected = {pin for port in ports for pin in bits(ports, port)}
    if named != expected:
        raise SystemExit(f"floorplan: pin groups miss {sorted(expected - named)} and name {sorted(named - expected)}")
    slots = len(named) + GROUP_GAP * (len(groups) - 1)
    span = die_width - 2 * (MARGIN_X + EDGE_KEEPOUT)
    pitch = math.floor(span / slots / M3_PITCH) * M3_PITCH
    first_track = math.ceil((MARGIN_X + EDGE_KEEPOUT + (span - pitch * (slots - 1)) / 2 - M3_OFFSET) / M3_PITCH)
    x = M3_OFFSET + first_track * M3_PITCH
    print(f"floorplan: {len(named)} pins on M3 at a pitch of {pitch:.3f} um")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}\n")
    lines = [
        f"set tile_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set tile_pin_pitch {pitch:.3f}",
        "set tile_pin_groups {",
    ]
    for name, pins in groups:
        lines.append(f"  {{{name} {x:.3f} {{{' '.join(pins)}}}}}")
        x += pitch * (len(pins) + GROUP_GAP)
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

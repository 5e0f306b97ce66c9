#!/usr/bin/env python3
# Top floorplan of the matrix unit

import argparse
import json
import math
import re
import sys


def read_layers(tech_lef):
    text = open(tech_lef).read()
    layers = {}
    for match in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        if "TYPE ROUTING" not in body:
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        layers[match.group(1)] = {"direction": direction}
    return layers


def read_tracks(tracks_tcl, layers):
    for line in open(tracks_tcl):
        words = line.split()
        if len(words) < 10 or words[0] != "make_tracks" or words[1] not in layers:
            continue
        option = dict(zip(words[2::2], map(float, words[3::2])))
        layer = layers[words[1]]
        if layer["direction"] == "VERTICAL":
            layer["offset"], layer["pitch"] = option["-x_offset"], option["-x_pitch"]
        else:
            layer["offset"], layer["pitch"] = option["-y_offset"], option["-y_pitch"]


def read_cells(lef_files):
    areas = {}
    site = None
    for path in lef_files:
        text = open(path).read()
        site = site or re.search(r"^SITE (\w+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas, (float(site.group(2)), float(site.group(3)))


def read_block(lef_file):
    text = open(lef_file).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    body = macro.group(2)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"LAYER (\w+)", pin.group(2)).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)).groups())
        pins.append({"name": pin.group(1), "layer": layer, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
    return {"name": macro.group(1), "width": width, "height": height, "pins": pins}


def read_instances(netlist, top):
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1"}
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.M):
        if match.group(1) not in keywords:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    ports = {}
    for match in re.finditer(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        high, low, name = match.groups()
        ports[name] = abs(int(high) - int(low)) + 1 if high is not None else 1
    if not ports:
        sys.exit(f"floorplan: no ports of {top} found in {netlist}")
    return ports


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def on_track(value, layer):
    steps = (value - layer["offset"]) / layer["pitch"]
    return abs(steps - round(steps)) < 1e-6


def aligned_origin(target, grid, block, layers, axis, mirrored, extent):
    # Move the origin up by placement steps until every pin of the block sits on a track.
    for step in range(0, 400):
        origin = round(snap_up(target, grid) + step * grid, 4)
        ok = True
        for pin in block["pins"]:
            layer = layers[pin["layer"]]
            if (axis == "x") != (layer["direction"] == "VERTICAL"):
                continue
            local = pin[axis]
            position = origin + (extent - local if mirrored else local)
            if not on_track(position, layer):
                ok = False
                break
        if ok:
            return origin
    sys.exit(f"floorplan: no {axis} position puts the block pins on tracks")


def pin_side(block):
    width, height = block["width"], block["height"]
    sides = {"N": 0, "S": 0, "E": 0, "W": 0}
    for pin in block["pins"]:
        distances = {"N": height - pin["y"], "S": pin["y"], "E": width - pin["x"], "W": pin["x"]}
        sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mxu")
    parser.add_argument("--spine-pattern", default=r"u_spine", help="instance name part of the spine groups")
    parser.add_argument("--fabric-pattern", default=r"u_fabric", help="instance name part of the fabric stage")
    parser.add_argument("--west-pattern", default=r"^(u_load_unit|u_queue|u_completion|u_config)\.",
                        help="instance names of the small units whose registers stay by the west pins")
    parser.add_argument("--flop-area", type=float, default=0.3645,
                        help="area in um2 of the scan flop that each fenced register becomes")
    parser.add_argument("--fabric-bits", type=int, default=288)
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl, floorplan.mk and floorplan.json")
    parser.add_argument("--aspect", type=float, default=1.9, help="least ratio of die width to height")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    read_tracks(args.tracks, layers)
    areas, (site_width, row_height) = read_cells(args.cell_lef)
    block = read_block(args.block_lef)
    instances = read_instances(args.netlist, args.top)
    ports = read_ports(args.netlist, args.top)

    # Group the top's cells
    spine_re = re.compile(args.spine_pattern)
    fabric_re = re.compile(args.fabric_pattern)
    tiles = [name for master, name in instances if master == block["name"]]
    group_area = {"spine": 0.0, "fabric": 0.0, "control": 0.0}
    group_cells = {"spine": 0, "fabric": 0, "control": 0}
    for master, name in instances:
        if master == block["name"]:
            continue
        if master not in areas:
            sys.exit(f"floorplan: no LEF size for {master}")
        group = "spine" if spine_re.search(name) else "fabric" if fabric_re.search(name) else "control"
        group_area[group] += areas[master]
        group_cells[group] += 1
    lanes = len(tiles)
    if lanes not in (12, 16):
        sys.exit(f"floorplan: {lanes} tiles found, expected 12 or 16")
    columns = lanes // 4
    print(f"floorplan: {lanes} tiles of {block['width']} x {block['height']} um, pins on side {pin_side(block)}")
    for group in group_area:
        print(f"floorplan: {group:8s} {group_cells[group]:6d} cells {group_area[group]:9.1f} um2")

    # Scan flops, the clock tree and repair buffers grow the synthesized area.
    growth = 1.4
    placement_x = 8 * site_width
    tile_width, tile_height = block["width"], block["height"]

    # Gap between tile columns, narrower than the rows that would need their own taps
    column_gap = snap_up(1.5, placement_x)
    array_width = columns * tile_width + (columns - 1) * column_gap

    # Spines: the registers of both spines at 35% density, at least 40 rows for the pin escape
    spine_cells = growth * group_area["spine"] / (2 * columns)
    spine_height = snap_up(max(spine_cells / ((tile_width + column_gap) * 0.35), 40 * row_height), row_height)

    # Fabric bus corridor over the middle of the east column: two M7 tracks for
    # each bit, and a fifth more for the supply straps that cross it
    m7 = layers["M7"]
    corridor_width = snap_up(args.fabric_bits * 2 * m7["pitch"] * 1.2, placement_x)

    # Middle channel: the fabric stage at 50% density under the corridor, 12 um at most
    fabric_cells = growth * group_area["fabric"]
    middle_height = snap_up(max(fabric_cells / (corridor_width * 0.5), 16 * row_height), row_height)
    if middle_height > 12.0:
        sys.exit(f"floorplan: the middle channel would be {middle_height:.2f} um")

    die_height = 4 * tile_height + 2 * spine_height + middle_height

    # Control region: its cells at 50% density, widened to reach the aspect ratio
    control_cells = growth * group_area["control"]
    control_width = max(control_cells / (die_height * 0.5), args.aspect * die_height - array_width)
    control_width = snap_up(control_width, placement_x)
    die_width = control_width + array_width

    # Tile origins with every block pin on a routing track
    side = pin_side(block)
    if side not in ("N", "S"):
        sys.exit("floorplan: the tile pins must face north or south")
    row_bottom = [0.0, tile_height + spine_height, 2 * tile_height + spine_height + middle_height,
                  3 * tile_height + 2 * spine_height + middle_height]
    tiles_out = {}
    column_x = []
    target = control_width
    for column in range(columns):
        column_x.append(aligned_origin(target, placement_x, block, layers, "x", False, tile_width))
        target = column_x[-1] + tile_width + column_gap
    row_y = []
    row_orient = []
    for row in range(4):
        faces_north = row % 2 == 0
        orient = "R0" if (side == "N") == faces_north else "MX"
        row_orient.append(orient)
        row_y.append(aligned_origin(row_bottom[row], row_height, block, layers, "y", orient == "MX", tile_height))
    for lane in range(lanes):
        row, column = lane // columns, lane % columns
        tiles_out[lane] = {"x": column_x[column], "y": row_y[row], "orient": row_orient[row],
                           "row": row, "column": column}
    die_width = round(max(die_width, column_x[-1] + tile_width), 4)
    die_height = round(snap_up(max(die_height, row_y[3] + tile_height), row_height), 4)

    # Spines and the middle channel, from the placed rows
    spines = {"a": (row_y[0] + tile_height, row_y[1]), "b": (row_y[2] + tile_height, row_y[3])}
    middle = (row_y[1] + tile_height, row_y[2])
    east = column_x[-1]
    corridor_x0 = snap_down(east + (tile_width - corridor_width) / 2, placement_x)
    corridor = (corridor_x0, corridor_x0 + corridor_width)

    # Register fences: the middle of each spine column and the fabric stage under the corridor
    fences = {}
    for spine, (y0, y1) in spines.items():
        for column in range(columns):
            x0 = column_x[column] + 0.1 * tile_width
            x1 = column_x[column] + 0.9 * tile_width
            fences[f"spine_{spine}{column}"] = [snap_up(x0, site_width), y0 + 2 * row_height,
                                                snap_down(x1, site_width), y1 - 2 * row_height]
    fences["fabric"] = [corridor[0], middle[0] + row_height, corridor[1], middle[1] - row_height]

    # The registers at the west ports and those of the small units behind
    # them, whose paths to the ready and count registers are the unit's
    # tightest, keep to a strip along the west edge at about a third of its
    # area. So do the configuration registers: left free, two of them were
    # placed in spine B, and the clock taps there, which take every register
    # in their spine column, built slow trees to reach them. The store queue stays free: in the fence its 3,600 registers were
    # split from their own logic, and the nets between the two crowded the
    # fence's east edge beyond its tracks.
    port_bits = sum(width for name, width in ports.items()
                    if name not in ("clk", "rst_n") and not name.startswith(("scan_", "fab_")))
    west_re = re.compile(args.west_pattern)
    west_flops = sum(1 for master, name in instances if west_re.search(name) and re.match(r"(S?DFF|SDF)", master))
    fenced_area = (port_bits + west_flops) * args.flop_area
    port_strip = snap_up(max(fenced_area / (die_height * 0.35), 4 * placement_x), placement_x)
    print(f"floorplan: {port_bits} port bits and {west_flops} registers of the west units fenced, "
          f"strip {port_strip:.3f} um wide")
    fences["control"] = [0.0, 0.0, port_strip, die_height]

    # Blockages in the gaps between tile columns
    blockages = []
    for row in range(4):
        for column in range(columns - 1):
            blockages.append([column_x[column] + tile_width, row_y[row],
                              column_x[column + 1], row_y[row] + tile_height])

    # West pins: lanes of the south half, the shared ports around the clock, lanes of the north half
    margin = 2.0
    shared_span = 40.0
    west = {"south": [margin, die_height / 2 - shared_span / 2],
            "shared": [die_height / 2 - shared_span / 2, die_height / 2 + shared_span / 2],
            "north": [die_height / 2 + shared_span / 2, die_height - margin],
            "clock": die_height / 2}

    # Supply mesh on M8 and M9, bumps every 50 um for each net, the nets offset by 25 um
    bump_pitch = 50.0
    pad = 16.0
    strap_width = 1.6
    wide_spacing = 1.0
    pairs = math.floor((bump_pitch / (2 * (strap_width + wide_spacing)) - 1) / 2)
    strap_pitch = bump_pitch / (2 * pairs + 1)
    lattice = bump_pitch / 2

    def first_bump(extent):
        count = math.floor((extent - pad) / lattice) + 1
        return round((extent - (count - 1) * lattice) / 2, 3), count

    bump_x0, bump_columns = first_bump(die_width)
    bump_y0, bump_rows = first_bump(die_height)
    bumps = []
    for i in range(bump_columns):
        for j in range(bump_rows):
            if i % 2 != j % 2:
                continue
            net = "VDD" if i % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": round(bump_x0 + i * lattice, 3), "y": round(bump_y0 + j * lattice, 3)})

    # VDD straps lie under the VDD bumps and VSS straps half a pitch over, so both sit centered
    # under their pads. Offsets are to the first strap's center line. M6 crosses the tiles' M5
    # straps at the mesh pitch, so that a tile's current meets M7 within a few microns; M7 has
    # half that density, which leaves the bus corridor two free tracks for each bit.
    mesh = {
        "M9": {"width": strap_width, "pitch": strap_pitch,
               "offset": bump_x0 % strap_pitch},
        "M8": {"width": strap_width, "pitch": strap_pitch,
               "offset": bump_y0 % strap_pitch},
        "M7": {"width": 0.544, "pitch": 2 * strap_pitch, "offset": 1.0},
        "M6": {"width": 0.288, "pitch": strap_pitch, "offset": 1.0},
        "M5": {"width": 0.12, "pitch": 4.32, "offset": 1.5},
    }
    # Pitches and spacings on the manufacturing grid, spacings rounded down so that a pair fits its pitch
    for layer in mesh.values():
        layer["pitch"] = round(layer["pitch"], 3)
        layer["spacing"] = math.floor((layer["pitch"] / 2 - layer["width"]) * 1000) / 1000
        layer["offset"] = round(layer["offset"], 3)

    # Rows between tiles reach the grid only through M6 straps inside their channel.
    # Where the regular pitch leaves a channel without a strap of one net, add one
    # halfway between two regular straps.
    m6 = mesh["M6"]
    regular = []
    center = m6["offset"]
    while center < die_height:
        regular.append((center, "VDD"))
        regular.append((center + m6["width"] + m6["spacing"], "VSS"))
        center += m6["pitch"]
    regular.sort()
    channel_straps = []
    for low, high in list(spines.values()) + [middle]:
        inside = [(y, net) for y, net in regular if low + m6["width"] <= y <= high - m6["width"]]
        gaps = [(a[0] + b[0]) / 2 for a, b in zip(regular, regular[1:])
                if low + m6["width"] <= (a[0] + b[0]) / 2 <= high - m6["width"]]
        for net in ("VDD", "VSS"):
            if any(strap_net == net for _, strap_net in inside):
                continue
            if not gaps:
                sys.exit(f"floorplan: no room for a {net} strap between {low} and {high}")
            spot = min(gaps, key=lambda y: abs(y - (low + high) / 2))
            gaps.remove(spot)
            channel_straps.append((net, round(spot, 3)))

    control_area = control_width * die_height
    plan = {
        "die": [0, 0, die_width, die_height], "lanes": lanes, "columns": columns,
        "tile": {"name": block["name"], "width": tile_width, "height": tile_height, "pin_side": side},
        "tiles": tiles_out, "control_width": control_width, "column_gap": column_gap,
        "spines": spines, "middle": middle, "corridor": corridor, "fences": fences,
        "blockages": blockages, "west": west, "mesh": mesh, "channel_straps": channel_straps,
        "bump": {"pitch": bump_pitch, "pad": pad, "bumps": bumps},
        "cells": group_cells, "area": group_area,
        "control_density": group_area["control"] / control_area,
        "aspect": die_width / die_height,
    }
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um (aspect {plan['aspect']:.2f}), "
          f"control region {control_width:.3f} um wide ({100 * plan['control_density']:.0f}% synthesized density)")
    print(f"floorplan: spines {spine_height:.2f} um, middle channel {middle_height:.2f} um, "
          f"corridor {corridor[0]:.3f}-{corridor[1]:.3f}, {len(bumps)} bumps")

    with open(f"{args.out}/floorplan.json", "w") as out:
        json.dump(plan, out, indent=1)

    with open(f"{args.out}/floorplan.mk", "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")

    with open(f"{args.out}/floorplan.tcl", "w") as out:
        out.write("# Generated by floorplan.py\n")
        out.write(f"set ::floorplan(die) {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set ::floorplan(block) {block['name']}\n")
        out.write(f"set ::floorplan(lanes) {lanes}\n")
        out.write(f"set ::floorplan(spine_pattern) {{{args.spine_pattern}}}\n")
        out.write(f"set ::floorplan(fabric_pattern) {{{args.fabric_pattern}}}\n")
        out.write(f"set ::floorplan(west_pattern) {{{args.west_pattern}}}\n")
        for lane, tile in tiles_out.items():
            out.write(f"set ::floorplan(tile,{lane}) {{{tile['x']:.3f} {tile['y']:.3f} {tile['orient']}}}\n")
        for name, box in fences.items():
            out.write(f"set ::floorplan(fence,{name}) {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write(f"set ::floorplan(blockages) {{{' '.join('{' + ' '.join(f'{v:.3f}' for v in box) + '}' for box in blockages)}}}\n")
        out.write(f"set ::floorplan(corridor) {{{corridor[0]:.3f} {corridor[1]:.3f}}}\n")
        for name, (low, high) in spines.items():
            out.write(f"set ::floorplan(spine,{name}) {{{low:.3f} {high:.3f}}}\n")
        out.write(f"set ::floorplan(middle) {{{middle[0]:.3f} {middle[1]:.3f}}}\n")
        for name in ("south", "shared", "north"):
            out.write(f"set ::floorplan(west,{name}) {{{west[name][0]:.3f} {west[name][1]:.3f}}}\n")
        out.write(f"set ::floorplan(west,clock) {west['clock']:.3f}\n")
        for name, layer in mesh.items():
            out.write(f"set ::floorplan(mesh,{name}) {{{layer['width']:.3f} {layer['spacing']:.3f} "
                      f"{layer['pitch']:.3f} {layer['offset']:.3f}}}\n")
        out.write(f"set ::floorplan(channel_straps) {{{' '.join(f'{net} {y:.3f}' for net, y in channel_straps)}}}\n")


if __name__ == "__main__":
    main()

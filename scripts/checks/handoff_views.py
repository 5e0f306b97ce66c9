#!/usr/bin/env python3
"""Hand-off view cross-check

Pins of each level's LEF against its GDS; every port of each level's timing
views, read by the timer in a wrapper module as the level above reads them,
against the routed level's own timing from its netlist and parasitics, in both
modes at the three corners, at the ideal point (zero input slew, the
constraints' load) and off it (40 ps, 20 fF); and the top's netlist linked on
the tile's views. A slack that differs by more than the limit, a path on one
side only, a missing file, a failed session, a cell that a session could not
link or an unparsed line fails the check."""

import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


class CheckError(Exception):
    pass


def say(message):
    print(f"handoff views: {message}", flush=True)


# LEF pins

def read_lef_pins(path):
    pins = {}
    size = None
    name = None
    layer = None
    in_port = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": set()}
        elif name is None:
            continue
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            rect = tuple(float(value) for value in words[1:5])
            pins[name]["shapes"].add((layer, rect))
        elif words[0] == "END" and len(words) == 1:
            in_port = False
        elif words[0] == "END" and words[1] == name:
            name = None
        elif in_port:
            raise CheckError(f"unparsed pin shape of {name} in {path}: {line.strip()}")
    if size is None or not pins:
        raise CheckError(f"no outline or no pins in {path}")
    return size, pins


# GDS pins and labels

def read_layer_map(path):
    text = Path(path).read_text()
    maps = [found for found in re.findall(r"<layer-map>layer_map\(([^<]*)\)</layer-map>", text) if ".PIN" in found]
    if not maps:
        raise CheckError(f"no layer map with pin layers in {path}")
    pin_layers = {}
    label_layers = {}
    outline = None
    for entry in re.findall(r"'([^']+)'", maps[0]):
        name, numbers = [part.strip() for part in entry.split(":")]
        layer, datatype = (int(value) for value in numbers.split("/"))
        if name.endswith(".PIN"):
            pin_layers[name[:-4]] = (layer, datatype)
        elif name.endswith(".LABEL"):
            label_layers[name[:-6]] = (layer, datatype)
        elif name == "DIEAREA":
            outline = (layer, datatype)
    if outline is None:
        raise CheckError(f"no DIEAREA layer in the map of {path}")
    return pin_layers, label_layers, outline


def read_gds_pins(path, top, pin_layers, label_layers, outline_layer):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"no cell {top} in {path}")
    dbu = layout.dbu
    shapes = {}
    labels = {}
    for name, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                shapes.setdefault(name, set()).add((box.left, box.bottom, box.right, box.top))
    for name, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((name, point.x, point.y))
    outline = None
    index = layout.find_layer(*outline_layer)
    if index is not None:
        boxes = [shape.bbox() for shape in cell.shapes(index).each() if shape.is_box() or shape.is_polygon()]
        if len(boxes) == 1:
            outline = (boxes[0].width() * dbu, boxes[0].height() * dbu)
    if outline is None:
        raise CheckError(f"no single outline shape on {outline_layer[0]}/{outline_layer[1]} in {path}")
    return dbu, outline, shapes, labels


def check_pins(level, lef_path, gds_path, layer_map):
    say(f"{level}: LEF pins of {lef_path.name} against pin shapes and labels of {gds_path.name}")
    size, pins = read_lef_pins(lef_path)
    pin_layers, label_layers, outline_layer = read_layer_map(layer_map)
    dbu, outline, shapes, labels = read_gds_pins(gds_path, level, pin_layers, label_layers, outline_layer)
    faults = []

    if any(abs(a - b) > dbu for a, b in zip(size, outline)):
        faults.append(f"outline {size[0]} x {size[1]} um in LEF, {outline[0]:.3f} x {outline[1]:.3f} um in GDS")

    # Every LEF rectangle is a pin shape on its layer, and the reverse
    lef_shapes = {}
    owner = {}
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            if layer not in pin_layers:
                faults.append(f"pin {name} on {layer}, which has no pin layer in the GDS map")
                continue
            key = tuple(round(value / dbu) for value in rect)
            lef_shapes.setdefault(layer, set()).add(key)
            owner[(layer, key)] = name
    for layer in sorted(set(lef_shapes) | set(shapes)):
        in_lef = lef_shapes.get(layer, set())
        in_gds = shapes.get(layer, set())
        for key in sorted(in_lef - in_gds):
            rect = " ".join(f"{value * dbu:.3f}" for value in key)
            faults.append(f"pin {owner[(layer, key)]} {layer} ({rect}) has no pin shape in the GDS")
        for key in sorted(in_gds - in_lef):
            rect = " ".join(f"{value * dbu:.3f}" for value in key)
            faults.append(f"GDS pin shape {layer} ({rect}) is no LEF pin")

    # Every pin has a label inside one of its own shapes, and no label sits on another pin
    for name in sorted(set(pins) - set(labels)):
        faults.append(f"pin {name} has no label in the GDS")
    for name in sorted(set(labels) - set(pins)):
        faults.append(f"label {name} names no LEF pin")
    for name, places in sorted(labels.items()):
        for layer, x, y in places:
            inside = [owner[(layer, key)] for key in lef_shapes.get(layer, ())
                      if key[0] <= x <= key[2] and key[1] <= y <= key[3]]
            if name in pins and name not in inside:
                faults.append(f"label {name} at ({x * dbu:.3f}, {y * dbu:.3f}) on {layer} lies on "
                              f"{', '.join(sorted(set(inside))) or 'no pin shape'}")

    signal = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    total = sum(len(pin["shapes"]) for pin in pins.values())
    say(f"{level}: {len(pins)} pins ({signal} signal), {total} rectangles, {len(faults)} faults")
    for fault in faults[:20]:
        say(f"{level}: FAIL {fault}")
    if len(faults) > 20:
        say(f"{level}: ... {len(faults) - 20} more")
    return len(pins), total, faults


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += tokens[position]
                    position += 1
                position += 1
                node["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"][name] = arguments
            else:
                raise CheckError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return node

    root = group()
    if not root["groups"] or root["groups"][0].get("type") != "library":
        raise CheckError(f"no library group in {path}")
    return root["groups"][0]


def liberty_pins(library):
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"the Liberty holds {len(cells)} cells, not one")
    pins = []
    for node in cells[0]["groups"]:
        if node["type"] == "pin":
            pins.append(node)
        elif node["type"] == "bus":
            pins.extend(child for child in node["groups"] if child["type"] == "pin")
    return pins


def split_bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def liberty_pin_names(path):
    return {pin["arguments"][0] for pin in liberty_pins(parse_liberty(path))}


# Port timing, of a routed level and of its views as a timer reads them

KINDS = {("in", "late"): "setup", ("in", "early"): "hold",
         ("out", "late"): "clock to output late", ("out", "early"): "clock to output early"}
CONDITIONS = {"ideal": {}, "off": {"PORTS_INPUT_SLEW": "40", "PORTS_LOAD": "20"}}


def module_ports(netlist, top):
    """[(direction, range, name)] of the module top, in the order declared."""
    text = Path(netlist).read_text()
    found = re.search(rf"(?s)\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text)
    if not found:
        raise CheckError(f"no module {top} in {netlist}")
    ports = []
    for direction, bits, names in re.findall(r"(?m)^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                             found.group(2)):
        for name in names.split(","):
            ports.append((direction, bits.replace(" ", ""), name.strip()))
    if not ports:
        raise CheckError(f"no port declarations in module {top} of {netlist}")
    return ports


def write_wrapper(path, level, ports):
    """A module with the level's own ports around one instance of the level's timing view."""
    names = [name for _, _, name in ports]
    lines = [f"module {level}_view ({', '.join(names)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def read_port_report(path):
    ports = {}
    period = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "period" and len(words) == 2:
            period = float(words[1])
        elif words and words[0] == "port" and len(words) == 6:
            name, direction, edge, late, early = words[1:]
            ports[(name, edge)] = (direction,
                                   None if late == "none" else float(late),
                                   None if early == "none" else float(early))
        else:
            raise CheckError(f"unparsed line in {path}: {line}")
    if period is None or not ports:
        raise CheckError(f"no period or no ports in {path}")
    return period, ports


def port_slacks(path):
    """{(port, edge, late or early): (direction, slack)} of a port report."""
    _, ports = read_port_report(path)
    slacks = {}
    for (name, edge), (direction, late, early) in ports.items():
        for side, slack in (("late", late), ("early", early)):
            if slack is not None:
                slacks[(name, edge, side)] = (direction, slack)
    return slacks


def run_session(timer, script, environment, log, strict=False):
    with open(log, "w") as output:
        result = subprocess.run([timer, "-no_splash", "-exit", str(script)], stdout=output,
                                stderr=subprocess.STDOUT, env={**os.environ, **environment}, timeout=1800)
    if result.returncode != 0:
        raise CheckError(f"{timer} exited with {result.returncode} (log {log})")
    # A timing session must link every cell: a black box would drop its paths
    if strict:
        for line in Path(log).read_text().splitlines():
            if re.search(r"^Error|\[ERROR|not found|black box", line):
                raise CheckError(f"{log}: {line.strip()}")


def compare_ports(view, layout, limit):
    """Differences of the view's slacks from the layout's, with faults beyond the limit."""
    faults = []
    worst = {}
    counts = {}
    over = {}
    for key in sorted(set(view) | set(layout)):
        name, edge, side = key
        direction = (layout.get(key) or view.get(key))[0]
        kind = KINDS[(direction, side)]
        if key not in layout or key not in view:
            over[kind] = over.get(kind, 0) + 1
            where = "the view has a path, the layout none" if key not in layout else "the layout has a path, the view none"
            faults.append(f"{name} {edge} {kind}: {where}")
            continue
        counts[kind] = counts.get(kind, 0) + 1
        difference = view[key][1] - layout[key][1]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, name, edge)
        if abs(difference) > limit:
            over[kind] = over.get(kind, 0) + 1
            faults.append(f"{name} {edge} {kind}: view slack {view[key][1]:.2f} ps, layout {layout[key][1]:.2f} ps")
    return counts, worst, over, faults


# Top netlist linked with the tile's views

def expression_bits(expression):
    """Bits of a port connection: a net, a bus slice, a constant or a concatenation."""
    expression = expression.strip()
    if not expression:
        return 0
    if expression.startswith("{") and expression.endswith("}"):
        return sum(expression_bits(part) for part in expression[1:-1].split(","))
    constant = re.fullmatch(r"(\d+)'[bhdoBHDO][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return int(constant.group(1))
    part = re.fullmatch(r"(\\\S+\s|[\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if part:
        return abs(int(part.group(2)) - int(part.group(3))) + 1
    return 1


def netlist_block_pins(netlist, block):
    """{port: bits} summed over every instance of the block, and the instance count."""
    text = Path(netlist).read_text()
    ports = {}
    instances = 0
    for found in re.finditer(rf"(?m)^\s*{re.escape(block)}\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, flags=re.S):
        instances += 1
        for name, expression in re.findall(r"\.([\w$]+)\s*\(([^()]*)\)", found.group(2)):
            ports[name] = ports.get(name, 0) + expression_bits(expression)
    return ports, instances


def check_link(args, work):
    say(f"mxu: linking {args.top_netlist.name} with the tile's LEF and {args.tile_lib['slow'].name}")
    report = work / "link.txt"
    log = work / "link.log"
    environment = {
        "LINK_LEFS": " ".join(str(path) for path in args.cell_lefs + [args.tile_lef]),
        "LINK_LIBS": " ".join(str(path) for path in args.top_libs + [args.tile_lib["slow"]]),
        "LINK_NETLIST": str(args.top_netlist),
        "LINK_TOP": "mxu",
        "LINK_BLOCK": "mxu_tile",
        "LINK_REPORT": str(report),
    }
    run_session(args.reader, args.link_script, environment, log)
    figures = {}
    faults = []
    connected = set()
    for line in report.read_text().splitlines():
        words = line.split()
        if words[0] in ("instances", "blocks", "block_pins", "unresolved") and len(words) == 2:
            figures[words[0]] = int(words[1])
        elif words[0] == "cell":
            faults.append(" ".join(words))
        elif words[0] == "connected" and len(words) == 2:
            connected.add(words[1])
        else:
            raise CheckError(f"unparsed line in {report}: {line}")
    needed = ("instances", "blocks", "block_pins", "unresolved")
    if any(name not in figures for name in needed):
        raise CheckError(f"{report} lacks one of {', '.join(needed)}")

    # Pins that the netlist connects and a view lacks. The reader drops a
    # connection to a pin that the abstract lacks without a message, so the
    # netlist's own connections are counted as well.
    _, lef_pins = read_lef_pins(args.tile_lef)
    liberty_pins = liberty_pin_names(args.tile_lib["slow"])
    unknown = sorted(connected - set(lef_pins)) + sorted(connected - liberty_pins)
    faults += [f"tile pin {name} is connected in the netlist but missing from a view" for name in unknown]
    written, instances = netlist_block_pins(args.top_netlist, "mxu_tile")
    for view, names in (("LEF", set(lef_pins)), ("Liberty", liberty_pins)):
        for name in sorted(set(written) - {split_bus(name) for name in names}):
            faults.append(f"tile port {name} is connected in the netlist but missing from the {view}")
            unknown.append(name)
    expected = sum(written.values())
    if instances != figures["blocks"] or expected != figures["block_pins"]:
        faults.append(f"the netlist connects {expected} tile pins of {instances} instances, "
                      f"the linked design {figures['block_pins']} of {figures['blocks']}")
    messages = [line.strip() for line in log.read_text().splitlines()
                if re.search(r"not found|\[ERROR|^Error", line)]
    faults += [f"link: {message}" for message in messages]
    figures["unknown_pins"] = len(unknown) + len(messages)
    if figures["unresolved"] != 0:
        faults.append(f"{figures['unresolved']} instances without a timing view")
    if figures["blocks"] != args.tiles:
        faults.append(f"{figures['blocks']} tile instances, not {args.tiles}")
    say(f"mxu: {figures['instances']} instances, {figures['blocks']} tiles with {figures['block_pins']} "
        f"connected pins, {figures['unresolved']} unresolved cells, {figures['unknown_pins']} unknown tile pins")
    return figures, faults


def corner_files(pairs, what):
    files = {corner: Path(path) for corner, path in pairs or []}
    if set(files) != set(CORNERS):
        raise CheckError(f"need {what} at each of {', '.join(CORNERS)}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", type=Path, required=True)
    parser.add_argument("--tile-gds", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path, required=True)
    parser.add_argument("--tile-spef", type=Path, required=True)
    parser.add_argument("--tile-sdc", type=Path, required=True)
    parser.add_argument("--tile-shift-sdc", type=Path, required=True)
    parser.add_argument("--tile-lib", nargs=2, action="append", metavar=("CORNER", "LIB"))
    parser.add_argument("--tile-shift-lib", nargs=2, action="append", metavar=("CORNER", "LIB"))
    parser.add_argument("--cell-libs", nargs=2, action="append", metavar=("CORNER", "LIBS"), required=True,
                        help="the kit's Liberty files of a corner, separated by spaces")
    parser.add_argument("--top-lef", type=Path, required=True)
    parser.add_argument("--top-gds", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--top-shift-sdc", type=Path, required=True)
    parser.add_argument("--top-lib", nargs=2, action="append", metavar=("CORNER", "LIB"))
    parser.add_argument("--top-shift-lib", nargs=2, action="append", metavar=("CORNER", "LIB"))
    parser.add_argument("--top-libs", type=Path, nargs="+", required=True,
                        help="the kit's slow Liberty files, for the link of the top's netlist")
    parser.add_argument("--cell-lefs", type=Path, nargs="+", required=True)
    parser.add_argument("--layer-map", type=Path, required=True)
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--limit", type=float, default=2.0, help="largest slack difference in ps")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--reader", default="openroad")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--ports-script", type=Path, required=True)
    parser.add_argument("--link-script", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    faults = []
    lines = []
    try:
        args.tile_lib = corner_files(args.tile_lib, "a functional tile view")
        views = {
            ("mxu_tile", "func"): args.tile_lib,
            ("mxu_tile", "shift"): corner_files(args.tile_shift_lib, "a shift-mode tile view"),
            ("mxu", "func"): corner_files(args.top_lib, "a functional top view"),
            ("mxu", "shift"): corner_files(args.top_shift_lib, "a shift-mode top view"),
        }
        args.cell_libs = {corner: libs.split() for corner, libs in args.cell_libs or []}
        if set(args.cell_libs) != set(CORNERS):
            raise CheckError(f"need the kit's cells at each of {', '.join(CORNERS)}")
        layouts = {"mxu_tile": (args.tile_netlist, args.tile_spef), "mxu": (args.top_netlist, args.top_spef)}
        sdcs = {("mxu_tile", "func"): args.tile_sdc, ("mxu_tile", "shift"): args.tile_shift_sdc,
                ("mxu", "func"): args.top_sdc, ("mxu", "shift"): args.top_shift_sdc}
        missing = [path for path in [args.tile_lef, args.tile_gds, args.tile_netlist, args.tile_spef,
                                     args.top_lef, args.top_gds, args.top_netlist, args.top_spef,
                                     args.layer_map, *sdcs.values(), *args.top_libs, *args.cell_lefs,
                                     *[path for files in views.values() for path in files.values()]]
                   if not Path(path).is_file()]
        missing += [path for libs in args.cell_libs.values() for path in libs if not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(str(path) for path in missing)}")

        # Pins of both levels
        lines.append("Pins, LEF against GDS")
        for level, lef, gds in (("mxu_tile", args.tile_lef, args.tile_gds), ("mxu", args.top_lef, args.top_gds)):
            count, rectangles, level_faults = check_pins(level, lef, gds, args.layer_map)
            faults += [f"{level}: {fault}" for fault in level_faults]
            lines.append(f"  {level:<9} {count:>5} pins {rectangles:>5} rectangles {len(level_faults):>4} faults")

        # Constraints of each level and mode without the port drivers, as the
        # views were written, and a wrapper around each level's view
        plain = {}
        for (level, mode), sdc in sdcs.items():
            plain[(level, mode)] = args.work / f"{level}.{mode}.sdc"
            plain[(level, mode)].write_text("".join(line for line in sdc.read_text().splitlines(keepends=True)
                                                    if "set_driving_cell" not in line))
        wrappers = {}
        for level, (netlist, _) in layouts.items():
            wrappers[level] = args.work / f"{level}_view.v"
            write_wrapper(wrappers[level], level, module_ports(netlist, level))

        # Every port of each level, mode, corner and condition: the routed
        # level with its parasitics, and its view in the wrapper, each read by
        # the timer in a session of its own
        sessions = {}
        say(f"timing both levels and their views: 2 modes, {len(CORNERS)} corners, {len(CONDITIONS)} conditions")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            link = pool.submit(check_link, args, args.work)
            for level, (netlist, spef) in layouts.items():
                for mode in ("func", "shift"):
                    for corner in CORNERS:
                        for condition, settings in CONDITIONS.items():
                            stem = f"{level}_{mode}_{corner}_{condition}"
                            common = {"PORTS_SDC": str(plain[(level, mode)]), **settings}
                            block_views = [str(views[("mxu_tile", mode)][corner])] if level == "mxu" else []
                            layout_environment = {
                                **common,
                                "PORTS_LIBS": " ".join(args.cell_libs[corner] + block_views),
                                "PORTS_NETLIST": str(netlist), "PORTS_SPEF": str(spef), "PORTS_TOP": level,
                                "PORTS_REPORT": str(args.work / f"layout_{stem}.txt"),
                            }
                            view_environment = {
                                **common,
                                "PORTS_LIBS": str(views[(level, mode)][corner]),
                                "PORTS_NETLIST": str(wrappers[level]), "PORTS_TOP": f"{level}_view",
                                "PORTS_REPORT": str(args.work / f"view_{stem}.txt"),
                            }
                            for side, environment in (("layout", layout_environment), ("view", view_environment)):
                                sessions[(level, mode, corner, condition, side)] = pool.submit(
                                    run_session, args.timer, args.ports_script, environment,
                                    args.work / f"{side}_{stem}.log", True)
            for session in sessions.values():
                session.result()
            link_figures, link_faults = link.result()

        lines.append("")
        lines.append(f"Port timing, each level's views in a wrapper against the routed level "
                     f"(view slack less layout slack in ps, limit {args.limit:g} ps)")
        lines.append("  ideal: zero slew at the inputs, the constraints' load; off: 40 ps at the inputs, 20 fF")
        lines.append("  paths: compared on both sides; faults: beyond the limit or on one side only")
        lines.append(f"  {'level':<9}{'mode':<6}{'corner':<8}{'point':<6}{'kind':<22}{'paths':>6}{'faults':>6}"
                     f"{'largest':>9}  where")
        for level in layouts:
            for mode in ("func", "shift"):
                for corner in CORNERS:
                    for condition in CONDITIONS:
                        stem = f"{level}_{mode}_{corner}_{condition}"
                        layout = port_slacks(args.work / f"layout_{stem}.txt")
                        view = port_slacks(args.work / f"view_{stem}.txt")
                        counts, worst, over, session_faults = compare_ports(view, layout, args.limit)
                        faults += [f"{level} {mode} {corner} {condition}: {fault}" for fault in session_faults]
                        if not counts:
                            faults.append(f"{level} {mode} {corner} {condition}: no path compared")
                        for kind in KINDS.values():
                            if kind not in counts and kind not in over:
                                continue
                            difference, name, edge = worst.get(kind, (0.0, "-", ""))
                            lines.append(f"  {level:<9}{mode:<6}{corner:<8}{condition:<6}{kind:<22}"
                                         f"{counts.get(kind, 0):>6}{over.get(kind, 0):>6}"
                                         f"{difference:>+9.2f}  {name} {edge}")
                            print(f"FIGURE handoff_{level}_{mode}_{corner}_{condition}_{kind.replace(' ', '_')}_ps "
                                  f"{abs(difference):.2f}")
                        say(f"{stem}: {sum(counts.values())} paths, {len(session_faults)} beyond "
                            f"{args.limit:g} ps or unmatched")

        faults += [f"mxu: {fault}" for fault in link_faults]
        lines.append("")
        lines.append("Top netlist with the tile's LEF and Liberty")
        lines.append(f"  instances {link_figures['instances']}, tiles {link_figures['blocks']}, "
                     f"tile pins connected {link_figures['block_pins']}, unresolved cells {link_figures['unresolved']}, "
                     f"unknown tile pins {link_figures['unknown_pins']}")
        print(f"FIGURE handoff_unresolved_cells {link_figures['unresolved']}")
    except (CheckError, OSError, subprocess.SubprocessError, ValueError, KeyError, IndexError) as error:
        faults.append(f"could not run: {error}")

    lines.append("")
    shown = faults[:200]
    lines += [f"FAIL {fault}" for fault in shown]
    if len(faults) > len(shown):
        lines.append(f"FAIL ... {len(faults) - len(shown)} more")
    verdict = "PASS" if not faults else f"FAIL ({len(faults)} faults)"
    lines.append(f"handoff views: {verdict}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-300:]), flush=True)
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())

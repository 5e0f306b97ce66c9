#!/usr/bin/env python3
"""Power and area of the routed top's own cells by group.

Reads the routed top netlist, the cell outlines of the LEF files and the
per-instance power table that sign-off's power check writes
(power/instances.tsv), and sorts every placed cell of the top, the sixteen
tiles left out, into one group:

  clock tree and gates     buffers and inverters on clock nets, the trunk,
                           taps and pads, and the clock gates
  spine and staging        the spine registers and the staging registers
                           of the gather, with the repeaters and logic that
                           their outputs drive (the broadcast to the tiles)
  read-out from tiles      repeaters and logic that the tiles' outputs drive
                           (the read-out wires to the gather and store queue)
  fabric stage             the fabric stage's registers and what fab_in and
                           they drive, with the bus buffers
  queues and sequencer     operation queue, sequencer and scoreboard,
                           completion, configuration and reset, and what
                           they drive
  load and store units     the load unit and the store queue, what they
                           drive, and what ld_data and the other load and
                           store ports drive
  hold cells               the hold repair's cells, by their names
  port buffers             the buffers at the ports, by their names
  spare cells              the spare cells, by their names (spare_cNN_...)

A register goes to the group of its module. A combinational cell goes to
the group of the source that drives it: the register, tile or input port
found by following its first input back through buffers, inverters and
logic. The script fails on a cell without an outline, on an instance missing
from the power table, on a power table line that it cannot parse and on a
cell that it cannot place into a group.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from netlist import read_verilog, open_text  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_NAME = re.compile(r"^hold\d")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SPARE = re.compile(r"^spare_c\d+_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

GROUP_ORDER = [
    "clock tree and gates",
    "spine and staging",
    "read-out from tiles",
    "fabric stage",
    "queues and sequencer",
    "load and store units",
    "hold cells",
    "port buffers",
    "spare cells",
]

# Register modules, first match wins
MODULES = [
    ("spine and staging", re.compile(r"^(gen_spine\[\d+\]\.u_spine|u_gather)\.")),
    ("fabric stage", re.compile(r"^u_fabric\.")),
    ("load and store units", re.compile(r"^(u_load_unit|u_store_queue)\.")),
    ("queues and sequencer", re.compile(r"^(u_queue|u_sequencer|u_completion|u_config|u_reset)\.")),
]
# Input ports, first match wins
PORTS = [
    ("fabric stage", re.compile(r"^fab_in")),
    ("load and store units", re.compile(r"^(ld_|st_)")),
    ("queues and sequencer", re.compile(r"^(op_|rst_n|scan_)")),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power table {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power table {path}:{number}: cannot parse: {line!r}")
            try:
                power[fields[0]] = (fields[1], *(float(x) for x in fields[2:]))
            except ValueError:
                raise SystemExit(f"power table {path}:{number}: cannot parse: {line!r}")
    return power


def module_group(name):
    for group, pattern in MODULES:
        if pattern.match(name):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="mxu_tile", help="cell name of the hardened tiles")
    parser.add_argument("--label", default="")
    parser.add_argument("--csv", help="write group,cells,area_um2,power_mw here")
    args = parser.parse_args()

    netlist = read_verilog(args.netlist)
    sizes = read_sizes(args.lef)
    power = read_power(args.power)

    cells = {}
    tiles = set()
    for name, (cell, pins) in netlist.instances.items():
        if PHYSICAL.match(cell):
            continue
        if cell == args.block:
            tiles.add(name)
            continue
        if cell not in sizes:
            raise SystemExit(f"no outline for cell {cell} of {name}")
        cells[name] = (cell, pins)

    def kind(cell):
        if SEQUENTIAL.match(cell):
            return "seq"
        if CLOCK_GATE.match(cell):
            return "icg"
        return "comb"

    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        if name in tiles:
            for pin, net in pins.items():
                drivers.setdefault(net, name)
            continue
        if name not in cells:
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    # A tile's pins are drivers only for nets that no cell drives
    port_nets = {}
    for net, users in netlist.nets.items():
        for inst, pin in users:
            if inst is None:
                port_nets[net] = pin

    # Clock nets: from each flop's, gate's and tile's clock pin back to the
    # clock port
    clock_cells = set()
    clock_pins = [(name, pins.get("CLK")) for name, (cell, pins) in cells.items() if kind(cell) in ("seq", "icg")]
    clock_pins += [(name, netlist.instances[name][1].get("clk")) for name in tiles]
    for name, net in clock_pins:
        if True:
            while net in drivers and drivers[net] in cells:
                driver = drivers[net]
                dcell, dpins = cells[driver]
                if driver in clock_cells:
                    break
                if kind(dcell) == "icg":
                    clock_cells.add(driver)
                    net = dpins.get("CLK")
                    continue
                if kind(dcell) != "comb" or "A" not in dpins:
                    break
                clock_cells.add(driver)
                net = dpins.get("A")
    for name, (cell, pins) in cells.items():
        if kind(cell) == "icg":
            clock_cells.add(name)

    memo = {}

    def source(name, depth=0):
        """Group of the source that drives a combinational cell."""
        if name in memo:
            return memo[name]
        if depth > 400:
            raise SystemExit(f"source of {name}: logic too deep")
        cell, pins = cells[name]
        inputs = [(pin, net) for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS]
        group = None
        for pin, net in inputs:
            driver = drivers.get(net)
            if driver is None:
                port = port_nets.get(net)
                if port is not None:
                    for candidate, pattern in PORTS:
                        if pattern.match(port):
                            group = candidate
                            break
                    else:
                        group = "queues and sequencer"
                    break
                continue
            if driver in tiles:
                group = "read-out from tiles"
                break
            dcell, _ = cells[driver]
            if driver in clock_cells:
                continue
            if kind(dcell) == "seq":
                group = module_group(driver)
                if group is None:
                    raise SystemExit(f"register {driver} belongs to no group")
                break
            group = source(driver, depth + 1)
            if group is not None:
                break
        memo[name] = group
        return group

    sys.setrecursionlimit(100000)
    group_of = {}
    for name, (cell, pins) in cells.items():
        if SPARE.match(name):
            group = "spare cells"
        elif name in clock_cells:
            group = "clock tree and gates"
        elif HOLD_NAME.match(name):
            group = "hold cells"
        elif PORT_BUFFER.match(name):
            group = "port buffers"
        elif kind(cell) == "seq":
            group = module_group(name)
        else:
            group = source(name)
            if group is None and not [p for p in pins if p not in OUTPUT_PINS]:
                group = "queues and sequencer"  # tie cells
        if group is None:
            raise SystemExit(f"cell {name} ({cell}) belongs to no group")
        group_of[name] = group

    missing = [name for name in cells if name not in power]
    if missing:
        raise SystemExit(f"{len(missing)} cells missing from the power table, such as {missing[:3]}")
    extra = [name for name, row in power.items()
             if name not in cells and name not in tiles and not PHYSICAL.match(row[0])]
    if extra:
        raise SystemExit(f"{len(extra)} power table instances not in the netlist, such as {extra[:3]}")

    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for name, group in group_of.items():
        total = totals[group]
        total[0] += 1
        total[1] += sizes[cells[name][0]]
        total[2] += power[name][4] * 1e3

    own_power = sum(t[2] for t in totals.values())
    own_area = sum(t[1] for t in totals.values())
    print(f"# {args.label}")
    print(f"{'group':24s} {'cells':>7s} {'area_um2':>9s} {'power_mw':>9s} {'share':>6s}")
    rows = []
    for group in GROUP_ORDER:
        count, area, mw = totals.get(group, [0, 0.0, 0.0])
        rows.append((group, count, area, mw))
        print(f"{group:24s} {count:7d} {area:9.1f} {mw:9.3f} {100 * mw / own_power:5.1f}%")
    print(f"{'top own cells':24s} {sum(r[1] for r in rows):7d} {own_area:9.1f} {own_power:9.3f}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("group,cells,area_um2,power_mw\n")
            for group, count, area, mw in rows:
                out.write(f"{group},{count},{area:.2f},{mw:.4f}\n")


if __name__ == "__main__":
    main()

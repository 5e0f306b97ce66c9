#!/usr/bin/env python3
"""Power and area of the routed lane tile by group of cells.

Reads the routed netlist, the cell outlines of the LEF files and the
per-instance power table that sign-off's power check writes
(power/instances.tsv), and sorts every placed cell into one group:

  clock tree         buffers and inverters on clock nets, and the clock gates
  registers          flops, split into register file, dot-product pipelines,
                     and the rest (operands, control, load, read-out)
  read selects       logic whose inputs come only from register-file registers
                     and the one-hot read selects (the AND-OR read multiplexers)
  RD other           the rest of the cone into the D1 registers (unpack,
                     exponent sums, Booth recoding)
  multiply           the cone into the D2 registers (Booth partial products
                     and the first compression)
  align              the cone into the D3 registers (alignment shifts)
  compress           the cone into the D4 registers (the five-term compression)
  add / normalize    the cones into the D5 and WB registers
  write-back         the cone into the register file (rounding, packing,
                     write data selects)
  scan links         cells that reach only scan inputs (hold cells on chains)
  hold cells         hold cells elsewhere, by the repair's instance names
  control and other  everything else (clock-gate enables, control, ports)

A combinational cell goes to the group of the first registers that its
output reaches through logic. A cell that reaches several groups goes to the
first in the order above. The script fails on a cell without an outline, on
an instance missing from the power table and on a power table line that it
cannot parse.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.join(__import__("os").path.dirname(__file__), "..", "checks"))
from netlist import read_verilog, open_text  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_NAME = re.compile(r"^(hold|dly)", re.IGNORECASE)

# Endpoint register groups, first match wins
ENDPOINTS = [
    ("D1", re.compile(r"^u_dpu\d+\.d1_")),
    ("D2", re.compile(r"^u_dpu\d+\.d2_")),
    ("D3", re.compile(r"^u_dpu\d+\.d3_")),
    ("D4", re.compile(r"^u_dpu\d+\.d4_")),
    ("D5", re.compile(r"^u_dpu\d+\.d5_")),
    ("WB", re.compile(r"^u_dpu\d+\.wb_")),
    ("RF", re.compile(r"^u_regfile\.gen_register")),
]
STAGE_GROUP = {
    "D1": "RD other",
    "D2": "multiply",
    "D3": "align",
    "D4": "compress",
    "D5": "add / normalize",
    "WB": "add / normalize",
    "RF": "write-back",
}
GROUP_ORDER = [
    "clock tree",
    "registers: register file",
    "registers: dot-product pipelines",
    "registers: other",
    "read selects",
    "RD other",
    "multiply",
    "align",
    "compress",
    "add / normalize",
    "write-back",
    "scan links",
    "hold cells",
    "control and other",
]
SELECT_SOURCE = re.compile(r"^u_ctrl\.(a|c)_select_(low|high)_q|^u_ctrl\.read_out_select_q|^u_regfile\.gen_register")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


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


def register_base(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--csv", help="write group,cells,area_um2,power_mw here")
    args = parser.parse_args()

    netlist = read_verilog(args.netlist)
    sizes = read_sizes(args.lef)
    power = read_power(args.power)

    cells = {}
    for name, (cell, pins) in netlist.instances.items():
        if PHYSICAL.match(cell):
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

    # Drivers and sinks of each net
    sinks = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))

    # Clock nets: from each flop's and gate's clock pin back through buffers
    clock_cells = set()
    for name, (cell, pins) in cells.items():
        if kind(cell) in ("seq", "icg"):
            net = pins.get("CLK")
            while net in drivers:
                driver = drivers[net]
                dcell, dpins = cells[driver]
                if kind(dcell) == "icg":
                    clock_cells.add(driver)
                    net = dpins.get("CLK")
                    continue
                if driver in clock_cells or kind(dcell) != "comb" or len([p for p in dpins if p not in OUTPUT_PINS]) != 1:
                    break
                clock_cells.add(driver)
                net = dpins.get("A")
    for name, (cell, pins) in cells.items():
        if kind(cell) == "icg":
            clock_cells.add(name)

    port_nets = {net for net, users in netlist.nets.items() if any(inst is None for inst, _ in users)}

    # Endpoints reached by each combinational cell's output
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for sink, spin in sinks.get(net, []):
                scell, _ = cells[sink]
                skind = kind(scell)
                if skind == "seq":
                    if spin == "SI":
                        found.add("SI")
                        continue
                    if spin in ("SE", "CLK"):
                        found.add("other")
                        continue
                    base = register_base(sink)
                    for group, pattern in ENDPOINTS:
                        if pattern.match(base):
                            found.add(group)
                            break
                    else:
                        found.add("other")
                elif skind == "icg":
                    found.add("other")
                elif sink in clock_cells:
                    found.add("other")
                else:
                    found |= reach(sink)
            if net in port_nets:
                found.add("other")
        memo[name] = frozenset(found)
        return memo[name]

    # Register sources feeding each combinational cell (for the read selects)
    src_memo = {}

    def sources(name):
        if name in src_memo:
            return src_memo[name]
        src_memo[name] = frozenset()
        found = set()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver is None:
                found.add("(port or constant)")
                continue
            dcell, _ = cells[driver]
            if kind(dcell) == "seq":
                found.add(register_base(driver))
            elif kind(dcell) == "icg" or driver in clock_cells:
                found.add("(clock)")
            else:
                found |= sources(driver)
        src_memo[name] = frozenset(found)
        return src_memo[name]

    sys.setrecursionlimit(100000)
    group_of = {}
    for name, (cell, pins) in cells.items():
        k = kind(cell)
        if name in clock_cells:
            group = "clock tree"
        elif k == "seq":
            base = register_base(name)
            if base.startswith("u_regfile.gen_register"):
                group = "registers: register file"
            elif re.match(r"^u_dpu\d+\.(d[1-5]|wb)_", base):
                group = "registers: dot-product pipelines"
            else:
                group = "registers: other"
        else:
            ends = reach(name)
            if HOLD_NAME.match(name) and ends <= {"SI"}:
                group = "scan links"
            elif ends == {"SI"}:
                group = "scan links"
            elif HOLD_NAME.match(name):
                group = "hold cells"
            elif ends and ends <= {"D1"} and sources(name) and all(SELECT_SOURCE.match(s) for s in sources(name)):
                group = "read selects"
            else:
                for stage, _ in ENDPOINTS:
                    if stage in ends:
                        group = STAGE_GROUP[stage]
                        break
                else:
                    group = "control and other"
        group_of[name] = group

    totals = defaultdict(lambda: [0, 0.0, 0.0])
    missing = [name for name in cells if name not in power]
    if missing:
        raise SystemExit(f"{len(missing)} cells missing from the power table, such as {missing[:3]}")
    extra = [name for name, row in power.items() if name not in cells and not PHYSICAL.match(row[0])]
    if extra:
        raise SystemExit(f"{len(extra)} power table instances not in the netlist, such as {extra[:3]}")
    for name, group in group_of.items():
        total = totals[group]
        total[0] += 1
        total[1] += sizes[cells[name][0]]
        total[2] += power[name][4] * 1e3

    all_power = sum(row[4] for row in power.values()) * 1e3
    all_area = sum(t[1] for t in totals.values())
    print(f"# {args.label}")
    print(f"{'group':34s} {'cells':>7s} {'area_um2':>9s} {'power_mw':>9s} {'share':>6s}")
    rows = []
    for group in GROUP_ORDER:
        count, area, mw = totals.get(group, [0, 0.0, 0.0])
        rows.append((group, count, area, mw))
        print(f"{group:34s} {count:7d} {area:9.1f} {mw:9.4f} {100 * mw / all_power:5.1f}%")
    print(f"{'total':34s} {sum(r[1] for r in rows):7d} {all_area:9.1f} {all_power:9.4f}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("group,cells,area_um2,power_mw\n")
            for group, count, area, mw in rows:
                out.write(f"{group},{count},{area:.2f},{mw:.5f}\n")


if __name__ == "__main__":
    main()

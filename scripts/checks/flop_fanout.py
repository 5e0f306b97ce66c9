#!/usr/bin/env python3
# Flop fanout of the broadcast, stall and select paths
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_lef_pins, read_netlist  # noqa: E402

# Register groups by name, as the RTL and the netlists name them. The
# sequencer's pipeline registers reach the netlist under the name of the
# signal that they drive, so both names are listed.
GROUPS = {
    "mxu_tile": {
        "broadcast": ["u_regfile.read_out_q", "u_dpu*.b_q"],
        "stall": ["u_ctrl.stall_q", "u_ctrl.stall_*_q"],
        "select": ["u_ctrl.a_pair_q", "u_ctrl.c_pair_q", "u_ctrl.read_out_address_q",
                   "u_ctrl.a_select_*_q", "u_ctrl.c_select_*_q", "u_ctrl.read_out_select_q",
                   "u_ctrl.wb_tag_q"],
    },
    "mxu": {
        "broadcast": ["u_gather.gen_copy[*].staging_q", "u_gather.gen_copy[*].quad_select_q",
                      "gen_spine[*].u_spine.broadcast_q"],
        "stall": ["u_sequencer.stall_q", "u_sequencer.stall_delay*_q", "u_sequencer.freeze_*_q",
                  "u_sequencer.gen_stage[*].freeze_q",
                  "gen_spine[*].u_spine.stall_q", "gen_spine[*].u_spine.stall_delay_q",
                  "gen_spine[*].u_spine.freeze_q"],
        "select": ["u_sequencer.gen_stage[*].gen_select.gen_*_issue.issue_*_q", "read_out_valid", "read_out_address",
                   "step_valid", "step_a_pair", "step_c_pair", "broadcast_valid",
                   "gen_spine[*].u_spine.read_out_valid_q", "gen_spine[*].u_spine.read_out_address_q",
                   "gen_spine[*].u_spine.step_valid_q", "gen_spine[*].u_spine.a_pair_q",
                   "gen_spine[*].u_spine.c_pair_q"],
    },
}

REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INDEX = re.compile(r"\[\d+\]$")


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def register_name(instance):
    """The RTL register bit that a flop instance holds: the name up to the synthesis suffix."""
    return instance.split("$")[0]


def base_name(bit):
    return INDEX.sub("", bit)


def rtl_registers(sources, top, blackboxes, cell_libs, work):
    """Every register bit of the elaborated RTL, with all the names that it has."""
    os.makedirs(work, exist_ok=True)
    design = os.path.join(work, f"{top}_rtl.json")
    script = [f"read_liberty -lib {library}" for library in cell_libs]
    options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    script.append(f"read_slang {' '.join(sources)} --top {top} {options}")
    # Keep every register through the clean-up, which joins the names of each net
    script += ["proc", "flatten", "setattr -set keep 1 t:$*dff*", "opt_clean", f"write_json {design}"]
    print(f"flop fanout: elaborating the RTL of {top}", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError("RTL elaboration failed: " + (result.stderr or result.stdout)[-2000:])
    with open(design) as handle:
        module = json.load(handle)["modules"][top]
    names = defaultdict(list)
    for net, entry in module["netnames"].items():
        if entry["hide_name"]:
            continue
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names[bit].append(net if width == 1 else f"{net}[{entry.get('offset', 0) + index}]")
    registers = []
    for cell in module["cells"].values():
        if "dff" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            registers.append(names.get(bit, []))
    return registers


def sink_count(netlist, pins, net, seen):
    """Real loads of a net, counted through buffers and inverters: (all, scan inputs)."""
    count = 0
    scan = 0
    for instance, pin in netlist.nets.get(net, []):
        if instance is None:
            if netlist.ports.get(pin) == "OUTPUT":
                count += 1
            continue
        master, connections = netlist.instances[instance]
        directions = pins[master]
        if directions.get(pin) != "INPUT":
            continue
        if REPEATER.match(master):
            if instance in seen:
                continue
            seen.add(instance)
            for out_pin, out_net in connections.items():
                if directions.get(out_pin) == "OUTPUT":
                    more, more_scan = sink_count(netlist, pins, out_net, seen)
                    count += more
                    scan += more_scan
            continue
        count += 1
        if pin == "SI" and FLOP.match(master):
            scan += 1
    return count, scan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog or DEF of one level")
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell and block the netlist uses")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources of the level")
    parser.add_argument("--blackbox", nargs="*", default=[], help="hardened blocks inside the level")
    parser.add_argument("--cell-lib", nargs="*", default=[], help="Liberty of the kit cells that the RTL instantiates")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--report")
    args = parser.parse_args()

    label = f"flop fanout {args.level}"
    groups = {group: [pattern_regex(pattern) for pattern in patterns]
              for group, patterns in GROUPS[args.level].items()}

    try:
        registers = rtl_registers(args.rtl, args.level, args.blackbox, args.cell_lib, args.work)
        print(f"{label}: {len(registers)} register bits in the RTL", flush=True)
        print(f"{label}: reading {args.netlist}", flush=True)
        netlist = read_netlist(args.netlist, args.level)
        pins = read_lef_pins(args.lef)
    except (NetlistError, OSError, KeyError) as error:
        print(f"{label}: FAIL cannot run: {error}")
        return 1
    print(f"{label}: {len(netlist.instances)} instances, {len(netlist.nets)} nets", flush=True)

    unknown = sorted({master for master, _ in netlist.instances.values() if master not in pins})
    if unknown:
        print(f"{label}: FAIL no LEF for cells {' '.join(unknown[:10])}")
        return 1

    # Count the register bits of each group in the RTL
    failures = []
    expected = defaultdict(int)
    rtl_hits = defaultdict(int)
    pattern_hits = defaultdict(int)
    for aliases in registers:
        for group, patterns in groups.items():
            hit = [pattern for pattern in patterns if any(pattern.match(base_name(name)) for name in aliases)]
            for pattern in hit:
                rtl_hits[pattern.pattern] += 1
            if hit:
                expected[group] += 1
                break

    # Find the group flops in the netlist and count their loads
    lines = []
    found = defaultdict(list)
    flops = 0
    for instance, (master, connections) in netlist.instances.items():
        if not FLOP.match(master):
            continue
        flops += 1
        bit = register_name(instance)
        for group, patterns in groups.items():
            hit = [pattern for pattern in patterns if pattern.match(base_name(bit))]
            if not hit:
                continue
            for pattern in hit:
                pattern_hits[pattern.pattern] += 1
            sinks = 0
            scan = 0
            for pin, net in connections.items():
                if pins[master].get(pin) == "OUTPUT":
                    more, more_scan = sink_count(netlist, pins, net, set())
                    sinks += more
                    scan += more_scan
            found[group].append((sinks, scan, bit))
            break
    print(f"{label}: {flops} flops in the netlist", flush=True)

    # Each pattern must name registers of the RTL; the netlist may use either name
    for group, patterns in groups.items():
        for pattern, text in zip(patterns, GROUPS[args.level][group]):
            if rtl_hits[pattern.pattern] == 0:
                failures.append(f"pattern {text} of {group} matches no register of the RTL")
            elif pattern_hits[pattern.pattern] == 0:
                print(f"{label}: note: pattern {text} of {group} matches no flop of the netlist")
    for group in groups:
        members = sorted(found[group], reverse=True)
        if not members:
            failures.append(f"group {group} matches no flop")
            continue
        worst, worst_scan, worst_bit = members[0]
        over = [f"{bit} ({sinks})" for sinks, _, bit in members if sinks > args.limit]
        line = (f"{label}: {group}: {len(members)} flops in the netlist, {expected[group]} in the RTL, "
                f"worst fanout {worst} load pins ({worst_scan} of them scan inputs) at {worst_bit}")
        print(line)
        lines.append(line)
        print(f"FIGURE max_flop_fanout_{args.level}_{group} {worst}")
        if over:
            failures.append(f"{group}: {len(over)} flops over {args.limit} sinks: {', '.join(over[:8])}")
        if len(members) != expected[group]:
            failures.append(f"{group}: {len(members)} flops in the netlist against {expected[group]} in the RTL")
        lines.append("  pins  scan  flop")
        lines += [f"  {sinks:4d}  {scan:4d}  {bit}" for sinks, scan, bit in members]

    worst = max((sinks for members in found.values() for sinks, _, _ in members), default=0)
    print(f"FIGURE max_flop_fanout {worst}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"{label}: {failure}")
    print(f"{label}: {'FAIL' if failures else 'PASS'} ({args.netlist})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

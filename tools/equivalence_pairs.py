#!/usr/bin/env python3
# Register pairs of an eqcheck run
import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts", "checks"))
from flop_fanout import FLOP, GROUPS, base_name, pattern_regex  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

DECLARATION = re.compile(r"^\s*(?:wire|reg|input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
REGISTER_CELL = re.compile(r"\\\$[a-z]*dff[a-z]*\s*#\(.*?\)\s*(\S+)\s*\((.*?)\);", re.S)
SIGNAL = re.compile(r"(\\\S+|\w+)\s*(?:\[(\d+)(?::(\d+))?\])?$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def base_name_of(instance):
    """The register bit that a flop holds: its name up to the synthesis suffix."""
    return instance.split("$")[0]


def reference_registers(path):
    """Bit names of every register cell of the reference: {cell: [name of bit 0, bit 1, ..]}."""
    text = open(path).read()
    ranges = {}
    for match in DECLARATION.finditer(text):
        high, low, name = match.groups()
        ranges[unescape(name)] = (int(high), int(low)) if high is not None else None
    cells = {}
    for match in REGISTER_CELL.finditer(text):
        connections = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(2), re.S))
        signal = SIGNAL.match(connections.get("Q", "").strip())
        if not signal:
            raise ValueError(f"register cell {match.group(1)}: cannot read its output {connections.get('Q')!r}")
        name = unescape(signal.group(1))
        if signal.group(2) is not None:
            high = int(signal.group(2))
            low = int(signal.group(3)) if signal.group(3) is not None else high
        elif ranges.get(name):
            high, low = ranges[name]
        else:
            high = low = None
        bits = [name] if high is None else [f"{name}[{index}]" for index in range(low, high + 1)]
        cells[unescape(match.group(1))] = bits
    return cells


def where(net):
    """A suspect's net as the checker gives it, a net's name or a phrase."""
    return net if str(net).startswith("at ") else f"at net {net}"


def reference_clock_gates(path):
    """Instance names of the reference's library clock gates."""
    text = open(path).read()
    return {unescape(name) for name in re.findall(r"^\s*ICG\w*\s+(\\\S+|\w+)\s*\(", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--report", required=True, help="report_json of the run")
    parser.add_argument("--reference", required=True, help="reference netlist of the run")
    parser.add_argument("--netlist", required=True, help="netlist of the run")
    parser.add_argument("--cloned-gates", choices=["refuse", "allow"], default="refuse",
                        help="the job's cloned_gates setting: whether copies of clock gates may stand for their gate")
    parser.add_argument("--status", type=int, required=True, help="exit code of the run")
    args = parser.parse_args()
    label = f"equivalence {args.level}"

    # Read the run's inputs and its report
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        cells = reference_registers(args.reference)
        netlist = read_netlist(args.netlist, args.level)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"{label}: FAIL cannot read the run: {error}")
        return 1
    # Spare cells that drive nothing were left out of the netlist's copy
    try:
        with open(args.netlist + ".spares") as handle:
            spares = [line.split() for line in handle if line.strip()]
    except OSError as error:
        print(f"{label}: FAIL no list of the spare cells left out: {error}")
        return 1
    odd = [fields for fields in spares if len(fields) != 2 or not re.match(r"spare_c\d+_", fields[0])]
    if odd:
        print(f"{label}: FAIL the list of spares holds {' '.join(odd[0])}, which is no spare")
        return 1
    spare_flops = sum(1 for _, master in spares if FLOP.match(master))
    spare_gates = sum(1 for _, master in spares if master.startswith("ICG"))
    print(f"{label}: spares left out as unused: {len(spares)} cells, {spare_flops} of them flops and "
          f"{spare_gates} clock gates")
    names = {f"{cell}[{index}]": bit for cell, bits in cells.items() for index, bit in enumerate(bits)}
    flops = {base_name_of(instance) for instance, (master, _) in netlist.instances.items() if FLOP.match(master)}
    gates = {instance for instance, (master, _) in netlist.instances.items() if master.startswith("ICG")}
    reference_gates = reference_clock_gates(args.reference)
    print(f"{label}: reference {len(names)} register bits in {len(cells)} cells and {len(reference_gates)} clock gates, "
          f"netlist {len(flops)} flops and {len(gates)} clock gates", flush=True)
    named = sum(1 for bit in names.values() if bit in flops)
    print(f"{label}: register bits of the reference with a flop of their name: {named} of {len(names)}")

    failures = []
    verdict = report.get("verdict")
    if verdict is None or "exit_code" not in report:
        failures.append("the report has no verdict")
    stores = report.get("counted", {}).get("stores") or [None, None]
    pairs = report.get("registers")

    # Copies of clock gates in the netlist: each is named after its gate, with
    # the clock region that it serves after an underscore
    copies = {}
    for gate in sorted(gates - reference_gates):
        owners = [owner for owner in reference_gates if gate.startswith(owner + "_")]
        copies[gate] = max(owners, key=len) if owners else None
    missing_gates = sorted(reference_gates - gates)

    # Registers paired one to one
    if pairs:
        print(f"{label}: registers paired one to one: {pairs['paired']} of {stores[0]} and {stores[1]} "
              f"({len(names)} flops, {len(reference_gates)} clock gates), copies {pairs['clones']}, "
              f"unpaired {pairs['unpaired'][0]} and {pairs['unpaired'][1]}, "
              f"{pairs.get('turned_count', 0)} holding the complement")
        if pairs["paired"] != stores[0]:
            failures.append(f"{pairs['paired']} pairs against {stores[0]} registers of the reference")
        if pairs["paired"] + pairs["clones"] != stores[1]:
            failures.append(f"{pairs['paired']} pairs and {pairs['clones']} copies against {stores[1]} registers "
                            "of the netlist")
        if any(pairs["unpaired"]):
            failures.append("unpaired registers")
        if pairs["clones"] != len(copies):
            failures.append(f"the checker counts {pairs['clones']} copies, the netlist has {len(copies)} clock gates "
                            "that the reference lacks")
        if pairs["clones"] and args.cloned_gates != "allow":
            failures.append("copies of registers without cloned_gates: allow")
        if pairs["paired"] != len(names) + len(reference_gates):
            failures.append(f"{pairs['paired']} pairs against {len(names)} register bits and "
                            f"{len(reference_gates)} clock gates")
        for golden, candidate in pairs.get("renamed", []):
            if names.get(golden, golden) != base_name_of(candidate):
                failures.append(f"{names.get(golden, golden)} is paired with {candidate}")
    else:
        print(f"{label}: registers paired one to one: none shown ({stores[0]} and {stores[1]} registers)")
        failures.append("no register is shown paired")

    # Every clock gate of the reference keeps its instance, and every copy maps to one
    if missing_gates:
        failures.append(f"{len(missing_gates)} clock gates of the reference have no instance of their name, "
                        f"such as {missing_gates[0]}")
    orphans = sorted(gate for gate, owner in copies.items() if owner is None)
    if orphans:
        failures.append(f"{len(orphans)} clock gates of the netlist are no gate of the reference nor named after "
                        f"one, such as {orphans[0]}")
    if copies:
        by_gate = {}
        for gate, owner in copies.items():
            if owner:
                by_gate.setdefault(owner, []).append(gate[len(owner) + 1:])
        print(f"{label}: copies of clock gates: {len(copies)}, each named after its gate in the RTL "
              f"({len(by_gate)} gates have copies):")
        for owner in sorted(by_gate):
            print(f"{label}:   {owner}: {len(by_gate[owner])} ({', '.join(sorted(by_gate[owner]))})")
    else:
        print(f"{label}: copies of clock gates: none")

    # Fanout registers of the broadcast, stall and select paths, every copy
    counts = []
    for group, patterns in GROUPS[args.level].items():
        regexes = [pattern_regex(pattern) for pattern in patterns]
        members = sorted(bit for bit in names.values() if any(regex.match(base_name(bit)) for regex in regexes))
        missing = [bit for bit in members if bit not in flops]
        counts.append(f"{group} {len(members)}")
        if not members:
            failures.append(f"group {group} matches no register of the reference")
        if missing:
            failures.append(f"{group}: {len(missing)} registers without a flop of their name, such as {missing[0]}")
    place = "among the pairs" if pairs and not failures else "not shown paired"
    print(f"{label}: fanout registers, every copy, {place}: {', '.join(counts)}")

    # Registers left without a partner
    diagnosis = report.get("diagnosis") or {}
    unmatched = diagnosis.get("unmatched", [])
    print(f"{label}: unmapped registers: {len(unmatched)}")
    for entry in unmatched[:20]:
        cause = entry.get("cause", "")
        match = re.match(r"merged with (\S+)", cause)
        if match:
            cause = f"merged with {names.get(match.group(1), match.group(1))}"
        register = entry["register"]
        side = "reference" if entry["design"] == "golden" else "netlist"
        print(f"{label}:   {names.get(register, register)} of the {side} ({cause})")
    if unmatched:
        failures.append(f"{len(unmatched)} unmapped registers")

    # Points that differ, and those of them that rest on an unknown bit of the reference
    failing = diagnosis.get("failing", [])
    if diagnosis.get("failing_found"):
        unknown = sum(1 for point in failing if any(leaf.startswith("open net") for leaf in point.get("leaves", {})))
        print(f"{label}: points that differ: {diagnosis['failing_found']}, undecided {diagnosis.get('undecided', 0)}; "
              f"of the {len(failing)} listed, {unknown} rest on an unknown bit of the reference")

    # Cells that the checker names as the cause of a difference
    for suspect in [entry for entry in diagnosis.get("suspects", []) if entry.get("sure")][:10]:
        print(f"{label}: cause{' (proved)' if suspect.get('proved') else ''}: {suspect.get('cell')} "
              f"({suspect.get('type')}), {where(suspect.get('net'))}, which should be {suspect.get('should_be')}")

    # Verdict, with the settings that the checker says a pass rests on
    proved = args.status == 0 and verdict == "EQUIVALENT"
    print(f"{label}: verdict: {'equal' if proved else 'not proved'}, exit {args.status}")
    assumes = report.get("assumes")
    if proved and not isinstance(assumes, list):
        failures.append("the report does not say what the pass assumes")
    for assumption in assumes or []:
        print(f"{label}: the run assumes: {assumption}")
    if proved and args.cloned_gates == "allow" and not any(a.startswith("cloned_gates: allow") for a in assumes or []):
        failures.append("the job allows copies of clock gates but the pass does not name it")
    if not proved:
        failures.append("not proved equal")
    for failure in failures:
        print(f"{label}: {failure}")
    print(f"{label}: {'FAIL' if failures else 'PASS'} ({args.netlist})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Timing view of a routed block, anchored to the sign-off timer.

Reads the timing model that the layout tool wrote for one corner and mode,
the port timing of the same routed block by the sign-off timer (port_timing.tcl,
written with every port ideal: zero slew at the inputs and the clock, the
constraints' load at the outputs, no uncertainty and no port delay), and the
constraints of the mode. Writes the view that the level above reads:

- Each output arc is indexed by the load outside the block only. The model
  indexes an output's delay and slew tables by the whole load of its driver,
  the block's own wire and pins included, and gives the pin that own load as
  its capacitance. The tables are shifted by the pin's own load and the pin's
  capacitance set to zero, so that a timer reads the same arc whether or not
  it adds an output pin's capacitance to the load it sees. The pin's load
  limit falls by the same own load.
- Each setup, hold and clock-to-output table is moved by one offset, so that
  at the ideal point it gives the sign-off timer's figure for that port and
  edge: setup is the period less the late slack, hold the negated early
  slack, and a clock-to-output delay the arrival divided by the constraints'
  derate, which the level above applies again. The model's own early delays
  differ from the sign-off timer's on some cells with state-dependent arcs
  (4.4 ps of hold on one input of the top at the slow corner).

An arc for which the sign-off timer finds no path in the mode (a check that
the mode's constants switch off, such as a data input's while shifting) is
left out of the view, and counted. A port with a path and no arc, or a line
that is not understood, stops the script with an error.
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

TABLE_RE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                      r"\((\w+)\)\s*\{\s*$")
PIN_RE = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
BUS_RE = re.compile(r'^\s*bus\("([^"]+)"\)\s*\{\s*$')
TEMPLATE_RE = re.compile(r"^\s*lu_table_template\((\w+)\)\s*\{\s*$")
TIMING_RE = re.compile(r"^\s*timing\(\)\s*\{\s*$")
ATTRIBUTE_RE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
CLOCK_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
LOAD = "total_output_net_capacitance"


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        found = TEMPLATE_RE.match(line)
        if found:
            name = found.group(1)
            templates[name] = {"variables": [], "index": []}
            continue
        if name is None:
            continue
        if line.strip() == "}":
            name = None
            continue
        attribute = ATTRIBUTE_RE.match(line)
        if attribute and attribute.group(1).startswith("variable_"):
            templates[name]["variables"].append(attribute.group(2).strip())
        elif line.strip().startswith("index_"):
            templates[name]["index"].append(numbers(line.split("(", 1)[1]))
        else:
            raise ViewError(f"unparsed template line: {line.strip()}")
    return templates


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[at], axis[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (point - low) / (high - low)


def lookup(variables, index, rows, point):
    """Value of a table at point (variable name to value), extrapolated linearly as a timer does."""
    if len(variables) == 1:
        return interpolate(index[0], rows[0], point[variables[0]])
    column = [interpolate(index[1], row, point[variables[1]]) for row in rows]
    return interpolate(index[0], column, point[variables[0]])


def read_ports(path):
    period = None
    ports = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "period" and len(words) == 2:
            period = float(words[1])
        elif words and words[0] == "port" and len(words) == 6:
            name, direction, edge, late, early = words[1:]
            ports[(name, edge)] = (direction, None if late == "none" else float(late),
                                   None if early == "none" else float(early))
        else:
            raise ViewError(f"unparsed line in {path}: {line}")
    if period is None or not ports:
        raise ViewError(f"no period or no ports in {path}")
    return period, ports


def targets(period, ports, late_derate, early_derate):
    """{(pin, arc, edge): the figure that the view must give at the ideal point}"""
    figures = {}
    for (name, edge), (direction, late, early) in ports.items():
        if direction == "in":
            if late is not None:
                figures[(name, "setup", edge)] = period - late
            if early is not None:
                figures[(name, "hold", edge)] = -early
        else:
            if late is not None:
                figures[(name, "late", edge)] = (period - late) / late_derate
            if early is not None:
                figures[(name, "early", edge)] = early / early_derate
    return figures


def sdc_settings(path):
    text = Path(path).read_text()
    late = re.search(r"set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay", text)
    early = re.search(r"set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay", text)
    load = re.search(r"set_load\s+([\d.]+)\s+\[all_outputs\]", text)
    if not (late and early and load):
        raise ViewError(f"no cell derates or output load in {path}")
    return float(late.group(1)), float(early.group(1)), float(load.group(1))


def format_number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def format_row(values):
    return ",".join(format_number(value) for value in values)


def anchor(raw, ports_path, sdc, out, label):
    late_derate, early_derate, load = sdc_settings(sdc)
    period, ports = read_ports(ports_path)
    wanted = targets(period, ports, late_derate, early_derate)
    lines = Path(raw).read_text().splitlines()
    templates = read_templates(lines)

    output = [f"/* {label}: generated by flow/common/view_anchor.py from the layout tool's timing model",
              f"   and the sign-off timer's port timing ({Path(ports_path).name}); do not edit */"]
    pin = None
    direction = None
    own_load = 0.0
    timing = None
    table = None
    done = set()
    offsets = []
    dropped = []
    depth_pin = None
    depth = 0
    for line in lines:
        if table is not None:
            table["lines"].append(line)
            if line.strip() == "}":
                before = (len(done), len(dropped))
                timing["lines"] += finish_table(table, pin, direction, own_load, timing, templates, load, wanted,
                                                done, offsets, dropped)
                timing["arcs"] += len(done) - before[0]
                timing["dropped"] += len(dropped) - before[1]
                table = None
            continue
        found_pin = PIN_RE.match(line)
        if found_pin:
            pin = found_pin.group(1)
            direction = None
            own_load = 0.0
            depth_pin = depth
        elif TIMING_RE.match(line):
            if pin is None:
                raise ViewError(f"timing group outside a pin: {line.strip()}")
            timing = {"related_pin": None, "timing_type": None, "sdf_cond": None, "lines": [], "arcs": 0,
                      "dropped": 0}
        found_table = TABLE_RE.match(line)
        if found_table:
            if pin is None or timing is None:
                raise ViewError(f"table outside a timing group: {line.strip()}")
            table = {"indent": found_table.group(1), "kind": found_table.group(2),
                     "template": found_table.group(3), "lines": [line]}
            continue
        attribute = ATTRIBUTE_RE.match(line)
        if attribute and pin is not None:
            key, value = attribute.group(1), attribute.group(2)
            if timing is not None and key in timing:
                timing[key] = value.strip()
            elif key == "direction" and timing is None:
                direction = value.strip()
            elif direction == "output" and timing is None and key == "capacitance":
                own_load = float(value)
                line = re.sub(r":\s*[-\d.e]+", ": 0.0000", line)
            elif direction == "output" and timing is None and key in ("rise_capacitance", "fall_capacitance"):
                line = re.sub(r":\s*[-\d.e]+", ": 0.000000", line)
            elif direction == "output" and timing is None and key == "max_capacitance":
                line = re.sub(r":\s*[-\d.e]+", f": {max(float(value) - own_load, 0.0):.5f}", line)
        elif pin is not None and timing is None and direction == "output" and \
                re.match(r"^\s*(rise|fall)_capacitance_range\s*\(", line):
            line = re.sub(r"\(.*\)", "(0.000000, 0.000000)", line)
        depth += line.count("{") - line.count("}")
        if timing is not None:
            timing["lines"].append(line)
            if line.strip() == "}" and depth == depth_pin + 1:
                # A group whose every table was dropped goes as well
                if timing["arcs"] or not timing["dropped"]:
                    output += timing["lines"]
                timing = None
            continue
        if line.strip() == "}" and pin is not None and depth == depth_pin:
            pin = None
            depth_pin = None
        output.append(line)

    missing = sorted(set(wanted) - done)
    if missing:
        shown = ", ".join(f"{name} {arc} {edge}" for name, arc, edge in missing[:10])
        raise ViewError(f"{len(missing)} port figures have no arc in the model: {shown}")
    Path(out).write_text("\n".join(output) + "\n")
    largest = max(offsets, key=lambda item: abs(item[0])) if offsets else (0.0, "-")
    print(f"view anchor: {out}: {len(done)} arcs anchored, largest move {largest[0]:+.2f} ps ({largest[1]}); "
          f"{len(dropped)} arcs without a path dropped{': ' + ', '.join(dropped[:5]) if dropped else ''}"
          f"{' ...' if len(dropped) > 5 else ''}")


def finish_table(table, pin, direction, own_load, timing, templates, load, wanted, done, offsets, dropped):
    if timing["timing_type"] in CLOCK_TYPES:
        return table["lines"]
    template = templates.get(table["template"])
    if template is None:
        raise ViewError(f"{pin}: no template {table['template']}")
    body = " ".join(line.strip() for line in table["lines"][1:-1])
    if "index_" in body:
        raise ViewError(f"{pin}: a table with its own index is not expected")
    rows_text = re.search(r"values\((.*)\)\s*;", body)
    if not rows_text:
        raise ViewError(f"{pin}: unparsed table {table['kind']}")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', rows_text.group(1))]
    variables = template["variables"]
    index = [list(axis) for axis in template["index"]]
    if len(variables) != len(index) or len(rows) != (len(index[0]) if len(index) == 2 else 1):
        raise ViewError(f"{pin}: table {table['kind']} does not fit its template {table['template']}")
    kind = table["kind"]
    timing_type = timing["timing_type"]
    reindexed = False

    # Outputs: index by the load outside the block
    if direction == "output" and LOAD in variables:
        axis = variables.index(LOAD)
        if index[axis][0] < own_load - 1e-3:
            raise ViewError(f"{pin}: load axis starts at {index[axis][0]} fF, below the pin's own {own_load} fF")
        index[axis] = [value - own_load for value in index[axis]]
        reindexed = True

    # Anchor delays and checks to the sign-off timer at the ideal point
    key = None
    if kind in ("rise_constraint", "fall_constraint") and timing_type in ("setup_rising", "hold_rising"):
        key = (pin, "setup" if timing_type == "setup_rising" else "hold", kind.split("_")[0])
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    elif kind in ("cell_rise", "cell_fall") and timing_type == "rising_edge":
        key = (pin, "early" if timing["sdf_cond"] else "late", kind.split("_")[1])
        point = {"input_net_transition": 0.0, LOAD: load}
    elif kind in ("rise_transition", "fall_transition") and timing_type == "rising_edge":
        pass
    else:
        raise ViewError(f"{pin}: unexpected table {kind} in a {timing_type} group")
    if key is not None:
        if key not in wanted:
            # The sign-off timer finds no path for this arc in this mode (a
            # check that the mode's constants switch off): the view leaves it out
            dropped.append(f"{pin} {key[1]} {key[2]}")
            return []
        if key in done:
            raise ViewError(f"{pin}: {key[1]} {key[2]} appears twice in the model")
        offset = wanted[key] - lookup(variables, index, rows, point)
        rows = [[value + offset for value in row] for row in rows]
        done.add(key)
        offsets.append((offset, f"{pin} {key[1]} {key[2]}"))
    elif not reindexed:
        return table["lines"]

    indent = table["indent"]
    text = [table["lines"][0]]
    if reindexed:
        for number, axis in enumerate(index, start=1):
            text.append(f'{indent}  index_{number}("{format_row(axis)}");')
    quoted = [f'"{format_row(row)}"' for row in rows]
    text.append(f"{indent}  values(" + ",\\\n".join(f"{indent}    {row}" if number else row
                                                  for number, row in enumerate(quoted)) + ");")
    text.append(table["lines"][-1])
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True, help="timing model written by the layout tool")
    parser.add_argument("--ports", required=True, help="port timing by the sign-off timer")
    parser.add_argument("--sdc", required=True, help="constraints of the mode, whose derates and load apply")
    parser.add_argument("--label", required=True, help="what the view is, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        anchor(args.model, args.ports, args.sdc, args.out, args.label)
    except (ViewError, OSError, ValueError) as error:
        print(f"view anchor: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Netlist port removal"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into plain wires, "
                                                 "and tie named cell pins low.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--tie-low", action="append", default=[], metavar="PIN",
                        help="input pin of the cells to tie low, wherever a cell has it")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\(", text)
    if not start:
        raise SystemExit(f"strip_ports: no module {args.top}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # Drop each port from the list and declare it as a wire
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            raise SystemExit(f"strip_ports: {args.top} has no port {port}")
        header = ", ".join(name for name in names if name != port)
        body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"wire\1{port};", body, count=1)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration of {port}")
        print(f"strip_ports: {port} is a wire now")

    # Leave out the spare cells that drive nothing, and the tie cells that
    # then hold no input, and list them beside the copy. A spare that an ECO
    # has put to use drives a net and stays.
    spares = []
    statement = r"^\s*(\w+)\s+(spare_c\d+_\w+)\s*\(([^;]*)\);[ \t]*\n"

    def unused(match):
        if match.group(2).endswith("_tielo") or re.search(r"\.(Y|QN|GCLK|H)\s*\(\s*\S", match.group(3)):
            return match.group(0)
        spares.append(f"{match.group(2)} {match.group(1)}")
        return ""

    def idle_tie(match):
        net = re.search(r"\.L\s*\(\s*(\S+?)\s*\)", match.group(3))
        if not match.group(2).endswith("_tielo") or (net and len(re.findall(rf"\({re.escape(net.group(1))}\)", body)) > 1):
            return match.group(0)
        spares.append(f"{match.group(2)} {match.group(1)}")
        return ""

    body = re.sub(statement, unused, body, flags=re.M)
    body = re.sub(statement, idle_tie, body, flags=re.M)
    Path(args.output + ".spares").write_text("".join(f"{line}\n" for line in spares))
    print(f"strip_ports: {len(spares)} unused spare cells left out")

    # Tie the named cell pins low
    for pin in args.tie_low:
        body, count = re.subn(rf"\.{re.escape(pin)}\s*\([^()]*\)", f".{pin}(1'b0)", body)
        print(f"strip_ports: {count} {pin} pins tied low")

    Path(args.output).write_text(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()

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

    # Tie the named cell pins low
    for pin in args.tie_low:
        body, count = re.subn(rf"\.{re.escape(pin)}\s*\([^()]*\)", f".{pin}(1'b0)", body)
        print(f"strip_ports: {count} {pin} pins tied low")

    Path(args.output).write_text(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
#------------------------------------------------------------------------------
# remove_ports.py
# Turns output ports of a netlist's top into wires
#------------------------------------------------------------------------------
"""Copy a structural netlist with some output ports of its top module made
into plain wires, for an equivalence check whose reference lacks them."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as source:
        text = source.read()

    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        print(f"remove_ports: module {args.top} not found in {args.netlist}")
        return 1
    start, end = match.span()
    body_end = text.find("endmodule", end)
    if body_end < 0:
        print(f"remove_ports: module {args.top} has no end")
        return 1

    names = [name.strip() for name in match.group(2).split(",")]
    for port in args.port:
        if port not in names:
            print(f"remove_ports: {port} is not a port of {args.top}")
            return 1
    kept = ", ".join(name for name in names if name not in args.port)
    body = text[end:body_end]
    for port in args.port:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, found = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if not found:
            print(f"remove_ports: no output declaration of {port} in {args.top}")
            return 1

    with open(args.output, "w", encoding="utf-8") as copy:
        copy.write(text[:start] + match.group(1) + kept + match.group(3) + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())

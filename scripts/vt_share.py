#!/usr/bin/env python3
#------------------------------------------------------------------------------
# vt_share.py
# SLVT share of the standard cells in a netlist
#------------------------------------------------------------------------------
"""SLVT share of the ASAP7 standard cells in a structural netlist."""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "tri0", "tri1", "wand", "wor", "parameter",
            "localparam", "defparam", "specparam", "genvar"}
# Taps, fill and decap carry no logic and are left out of the count, as are
# macros and hardened blocks, which are listed.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    r"^(?P<cell>" + NAME + r")\s*(?:#\s*\(.*?\)\s*)?"
    r"(?P<name>" + NAME + r")\s*(?:\[[^\]]*\]\s*)?\((?P<pins>.*)\)$", re.S)
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for chunk in text.split(";"):
        chunk = " ".join(chunk.split())
        while chunk.startswith("endmodule"):
            chunk = chunk[len("endmodule"):].strip()
        if chunk:
            yield chunk


def count(path):
    flavours = Counter()
    others = Counter()
    physical = 0
    modules = 0
    with open(path, encoding="utf-8") as netlist:
        text = netlist.read()
    for statement in statements(text):
        word = statement.split()[0].split("(")[0]
        if word == "module":
            modules += 1
            continue
        if word in KEYWORDS or word.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
        cell = match.group("cell")
        if PHYSICAL.match(cell):
            physical += 1
            continue
        flavour = FLAVOUR.search(cell)
        if flavour:
            flavours[FLAVOUR_NAMES[flavour.group(1)]] += 1
        else:
            others[cell] += 1
    if not modules:
        raise ValueError(f"{path}: no module found")
    return flavours, others, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0,
                        help="largest SLVT share in percent (default 32)")
    parser.add_argument("--level", default="", help="label for the report")
    args = parser.parse_args()

    try:
        flavours, others, physical = count(args.netlist)
    except (OSError, ValueError) as error:
        print(f"vt_share: FAIL {error}")
        return 1

    total = sum(flavours.values())
    label = args.level or args.netlist
    if not total:
        print(f"vt_share: FAIL {label}: no standard cell found")
        return 1
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:8} {flavours[name]:8d} {100.0 * flavours[name] / total:6.1f}%")
    print(f"{'total':8} {total:8d}")
    if physical:
        print(f"not counted: {physical} physical-only cells")
    for cell, number in sorted(others.items()):
        print(f"not counted: {number} x {cell}")

    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict} {label}: SLVT {share:.1f}% of {total} cells "
          f"(limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
#------------------------------------------------------------------------------
# balance_view.py
# Partition timing model with its early insertion delay for the tree
#------------------------------------------------------------------------------
"""Copy a partition's Liberty view, with the tables of the clock pin's
max_clock_tree_path replaced by those of its min_clock_tree_path.

The tree builder balances a block's clock pin against the block's
max_clock_tree_path. In the partition's model that path runs about 80 ps
past the mean arrival at the partition's registers, while the min path lies
within about 25 ps of it, so the top balances against the min path. Data
arcs are copied unchanged. Exit 1 on a view without both paths on CLOCK_PIN.
"""

import argparse
import re
import sys


def pin_group(text, name):
    """Start and end offsets of the pin(name) group."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    return None


def timing_groups(text):
    """(start, end, timing_type) of each timing() group in the text."""
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    kind = re.search(r"timing_type\s*:\s*(\w+)", text[match.start():index])
                    groups.append((match.start(), index + 1, kind.group(1) if kind else ""))
                    break
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="partition Liberty view")
    parser.add_argument("target", help="balanced copy to write")
    parser.add_argument("--clock-pin", default="core_clk")
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as stream:
        text = stream.read()
    span = pin_group(text, args.clock_pin)
    if not span:
        print(f"balance_view: no pin {args.clock_pin} in {args.source}")
        return 1
    pin = text[span[0]:span[1]]
    groups = {kind: (start, end) for start, end, kind in timing_groups(pin)}
    if "min_clock_tree_path" not in groups or "max_clock_tree_path" not in groups:
        print(f"balance_view: {args.clock_pin} of {args.source} lacks a min or max clock tree path")
        return 1
    early = pin[groups["min_clock_tree_path"][0]:groups["min_clock_tree_path"][1]]
    start, end = groups["max_clock_tree_path"]
    pin = pin[:start] + early.replace("min_clock_tree_path", "max_clock_tree_path") + pin[end:]

    with open(args.target, "w", encoding="utf-8") as stream:
        stream.write(text[:span[0]] + pin + text[span[1]:])
    print(f"balance_view: {args.target} balances {args.clock_pin} against its min clock tree path")
    return 0


if __name__ == "__main__":
    sys.exit(main())

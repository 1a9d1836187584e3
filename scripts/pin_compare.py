#!/usr/bin/env python3
#------------------------------------------------------------------------------
# pin_compare.py
# Pin positions of two top-level revisions compared
#------------------------------------------------------------------------------
"""Compare the signal pins of a revision with those of the base revision,
each given as a DEF or as a pin file that this script wrote.

North, south and west pins must keep their coordinates, layer, shape and
orientation, and the die its west, south and north edges. East pins must
keep their order, their y, their spacing, their layer and shape and their
depth from the east edge, wherever that edge now stands. Every figure is
compared in database units as an integer. Exit 0 on a pass, 1 on any
difference or on an input that can't be read. --write saves the first
revision's pin file.
"""

import argparse
import os
import re
import sys
from fractions import Fraction

SIDES = ("north", "south", "west", "east")
FIXED_SIDES = ("north", "south", "west")
LISTED = 8


class ReadError(Exception):
    pass


#==============================================================================
# Readers
#==============================================================================

def tokens_of(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def integers(path, name, values):
    try:
        return tuple(int(value) for value in values)
    except ValueError:
        raise ReadError(f"{path}: pin {name}: coordinate that is not a whole number of "
                        f"database units: {' '.join(values)}") from None


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as source:
        text = source.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die:
        raise ReadError(f"{path}: no UNITS or rectangular DIEAREA")
    if not section:
        raise ReadError(f"{path}: no PINS section")

    pins = {}
    supplies = 0
    declared = int(section.group(1))
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        words = tokens_of(statement)
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{path}: cannot read pin statement '{' '.join(words)[:80]}'")
        name = words[1].replace("\\", "")
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            supplies += 1
            continue
        if "POLYGON" in words or "VIA" in words:
            raise ReadError(f"{path}: pin {name}: polygon or via shapes are not compared")
        ports = []
        layer = None
        shape = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                for option in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    if index < len(words) and words[index] == option:
                        index += 2
                values = [value for value in words[index:index + 8] if value not in ("(", ")")]
                if len(values) != 4:
                    raise ReadError(f"{path}: pin {name}: cannot read its LAYER rectangle")
                shape = integers(path, name, values)
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                values = [value for value in words[index + 1:index + 5] if value not in ("(", ")")]
                if len(values) != 2 or index + 5 >= len(words):
                    raise ReadError(f"{path}: pin {name}: cannot read its {word} point")
                if layer is None or shape is None:
                    raise ReadError(f"{path}: pin {name}: placed with no LAYER shape")
                x, y = integers(path, name, values)
                ports.append((layer, shape, x, y, words[index + 5]))
                layer = None
                shape = None
                index += 6
            else:
                index += 1
        if not ports:
            raise ReadError(f"{path}: pin {name} is not placed")
        pins[name] = ports

    if declared != len(statements):
        raise ReadError(f"{path}: PINS declares {declared} pins, the section holds {len(statements)}")
    return {"path": path, "design": design.group(1) if design else "?", "units": int(units.group(1)),
            "die": integers(path, "DIEAREA", die.groups()), "pins": pins, "supplies": supplies}


def read_pin_file(path):
    die = None
    units = None
    design = "?"
    pins = {}

    def dbu(word):
        value = Fraction(word) * units
        if value.denominator != 1:
            raise ValueError
        return int(value)

    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if words[0] == "design" and len(words) == 2:
                    design = words[1]
                elif words[0] == "units" and len(words) == 2 and units is None:
                    units = int(words[1])
                elif words[0] == "die" and len(words) == 5 and units:
                    die = tuple(dbu(word) for word in words[1:])
                elif words[0] == "pin" and len(words) == 12 and units:
                    shape = tuple(dbu(word) for word in words[7:11])
                    port = (words[6], shape, dbu(words[4]), dbu(words[5]), words[11])
                    pins.setdefault(words[3], []).append(port)
                else:
                    raise ValueError
            except (ValueError, ZeroDivisionError):
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if die is None or not pins:
        raise ReadError(f"{path}: no die line or no pins")
    return {"path": path, "design": design, "units": units, "die": die, "pins": pins, "supplies": 0}


def read_revision(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    with open(path, encoding="utf-8", errors="replace") as source:
        head = source.read(4096)
    if re.search(r"^\s*(VERSION|DESIGN|UNITS)\b", head, re.M):
        revision = read_def(path)
    else:
        revision = read_pin_file(path)
    revision["sides"] = sides_of(revision)
    return revision


#==============================================================================
# Sides and order
#==============================================================================

def side_of(die, x, y):
    x1, y1, x2, y2 = die
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(SIDES, key=lambda side: distances[side])


def sides_of(revision):
    """Pin names of each side in order: west and east bottom to top, north and
    south left to right."""
    sides = {side: [] for side in SIDES}
    for name, ports in revision["pins"].items():
        _, _, x, y, _ = ports[0]
        sides[side_of(revision["die"], x, y)].append(name)
    for side, names in sides.items():
        index = 3 if side in ("west", "east") else 2
        names.sort(key=lambda name: (revision["pins"][name][0][index], name))
    return sides


def microns(value, units):
    """Exact decimal of a coordinate in database units, three places at least."""
    value = Fraction(value, units)
    places = 3
    while (value * 10 ** places).denominator != 1 and places < 9:
        places += 1
    return f"{float(value):.{places}f}"


def write_pin_file(revision, path):
    units = revision["units"]
    lines = [f"# Generated by scripts/pin_compare.py from {os.path.basename(revision['path'])}",
             "# pin   side   order  name  x_um  y_um  layer  shape_um (x1 y1 x2 y2)  orient",
             f"design {revision['design']}",
             f"units {units}",
             "die " + " ".join(microns(value, units) for value in revision["die"])]
    rows = []
    for side in SIDES:
        for order, name in enumerate(revision["sides"][side]):
            for layer, shape, x, y, orient in revision["pins"][name]:
                rows.append(["pin", side, str(order), name, microns(x, units), microns(y, units), layer]
                            + [microns(value, units) for value in shape] + [orient])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))] if rows else []
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", encoding="utf-8") as output:
        output.write("\n".join(lines) + "\n")


#==============================================================================
# Comparison
#==============================================================================

def compare(old, new):
    """Returns the faults and the figures of the comparison, all in database
    units."""
    faults = []
    old_pins = old["pins"]
    new_pins = new["pins"]
    figures = {side: {"compared": 0, "largest": 0} for side in SIDES}
    figures["east"].update({"largest_y": 0, "largest_depth": 0, "largest_pitch": 0,
                            "gaps": 0, "gaps_kept": 0, "edge_moved": new["die"][2] - old["die"][2]})

    # die: only the east edge may move
    for index, edge in ((0, "west"), (1, "south"), (3, "north")):
        if old["die"][index] != new["die"][index]:
            faults.append(f"die: {edge} edge moved from {old['die'][index]} to {new['die'][index]} dbu")

    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"{name}: missing in the second revision")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"{name}: new in the second revision")
    x1, y1, x2, y2 = new["die"]
    for name in sorted(new_pins):
        for _, _, x, y, _ in new_pins[name]:
            if not (x1 <= x <= x2 and y1 <= y <= y2):
                faults.append(f"{name}: at ({x}, {y}) dbu, outside the die")

    # north, south and west: every port in place
    for side in FIXED_SIDES:
        for name in old["sides"][side]:
            if name not in new_pins:
                continue
            figures[side]["compared"] += 1
            if name not in new["sides"][side]:
                faults.append(f"{name}: moved from the {side} edge")
                continue
            if len(old_pins[name]) != len(new_pins[name]):
                faults.append(f"{name} ({side}): {len(old_pins[name])} ports, now {len(new_pins[name])}")
                continue
            for before, after in zip(old_pins[name], new_pins[name]):
                layer, shape, x, y, orient = before
                moved_layer, moved_shape, moved_x, moved_y, moved_orient = after
                difference = max([abs(moved_x - x), abs(moved_y - y)]
                                 + [abs(a - b) for a, b in zip(shape, moved_shape)])
                figures[side]["largest"] = max(figures[side]["largest"], difference)
                if (x, y) != (moved_x, moved_y):
                    faults.append(f"{name} ({side}): moved from ({x}, {y}) to ({moved_x}, {moved_y}) dbu")
                if (layer, shape, orient) != (moved_layer, moved_shape, moved_orient):
                    faults.append(f"{name} ({side}): layer, shape or orientation changed "
                                  f"({layer} {shape} {orient} to {moved_layer} {moved_shape} {moved_orient})")

    # east: order, y, spacing and depth from the edge
    old_east = old["sides"]["east"]
    new_east = new["sides"]["east"]
    for name in old_east:
        if name in new_pins and name not in new_east:
            faults.append(f"{name}: no longer on the east edge")
    common = [name for name in old_east if name in new_east]
    new_order = [name for name in new_east if name in common]
    figures["east"]["compared"] = len(common)
    for index, (before, after) in enumerate(zip(common, new_order)):
        if before != after:
            faults.append(f"east order differs from position {index}: {before} is now {after}")
            break

    old_x2 = old["die"][2]
    new_x2 = new["die"][2]
    east = figures["east"]
    for index, name in enumerate(common):
        layer, shape, x, y, orient = old_pins[name][0]
        moved_layer, moved_shape, moved_x, moved_y, moved_orient = new_pins[name][0]
        if len(old_pins[name]) != 1 or len(new_pins[name]) != 1:
            faults.append(f"{name} (east): more than one port")
        if (layer, shape, orient) != (moved_layer, moved_shape, moved_orient):
            faults.append(f"{name} (east): layer, shape or orientation changed")
        depth = (old_x2 - x) - (new_x2 - moved_x)
        east["largest_depth"] = max(east["largest_depth"], abs(depth))
        if depth:
            faults.append(f"{name} (east): {old_x2 - x} dbu from the edge, now {new_x2 - moved_x} dbu")
        east["largest_y"] = max(east["largest_y"], abs(moved_y - y))
        if moved_y != y:
            faults.append(f"{name} (east): y moved from {y} to {moved_y} dbu")
        if index > 0:
            previous = common[index - 1]
            gap = y - old_pins[previous][0][3]
            moved_gap = new_pins[name][0][3] - new_pins[previous][0][3]
            east["gaps"] += 1
            east["largest_pitch"] = max(east["largest_pitch"], abs(moved_gap - gap))
            if gap == moved_gap:
                east["gaps_kept"] += 1
            else:
                faults.append(f"{previous} to {name} (east): spacing {gap} dbu, now {moved_gap} dbu")
    east["largest"] = max(east["largest_y"], east["largest_depth"], east["largest_pitch"])
    if not common:
        faults.append("no east pins to compare")
    for side in FIXED_SIDES:
        if not old["sides"][side]:
            faults.append(f"no {side} pins to compare")
    return faults, figures


def print_figures(old, new, figures):
    units = old["units"]
    print(f"pin_compare: base     {old['path']} (die {' '.join(str(v) for v in old['die'])} dbu, {units} dbu/um)")
    print(f"pin_compare: revision {new['path']} (die {' '.join(str(v) for v in new['die'])} dbu)")
    print(f"{'side':6}  {'base':>5}  {'compared':>8}  largest difference (dbu)")
    for side in FIXED_SIDES:
        print(f"{side:6}  {len(old['sides'][side]):5d}  {figures[side]['compared']:8d}  {figures[side]['largest']}")
    east = figures["east"]
    print(f"{'east':6}  {len(old['sides']['east']):5d}  {east['compared']:8d}  {east['largest']} "
          f"(y {east['largest_y']}, depth from edge {east['largest_depth']}, pitch {east['largest_pitch']})")
    print(f"east edge moved {east['edge_moved']} dbu ({microns(east['edge_moved'], units)} um); "
          f"east pitch kept on {east['gaps_kept']} of {east['gaps']} gaps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="DEF or pin file of the base revision")
    parser.add_argument("second", nargs="?", help="DEF or pin file of the revision to compare")
    parser.add_argument("--write", help="write the first revision's pin file here")
    parser.add_argument("--write-second", help="write the second revision's pin file here")
    args = parser.parse_args()

    if not args.second and not args.write:
        print("pin_compare: FAIL: one revision given and nothing to write")
        sys.exit(1)
    try:
        old = read_revision(args.first)
        new = read_revision(args.second) if args.second else None
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"pin_compare: FAIL: {error}")
        sys.exit(1)

    if args.write:
        write_pin_file(old, args.write)
    if args.write_second and new:
        write_pin_file(new, args.write_second)
    if not new:
        print(f"pin_compare: wrote {len(old['pins'])} pins of {args.first} to {args.write}")
        return

    if old["units"] != new["units"]:
        print(f"pin_compare: FAIL: {old['units']} and {new['units']} database units per micron")
        sys.exit(1)
    faults, figures = compare(old, new)
    print_figures(old, new, figures)
    if faults:
        for fault in faults[:LISTED]:
            print(f"  {fault}")
        if len(faults) > LISTED:
            print(f"  ... and {len(faults) - LISTED} more")
        print(f"pin_compare: FAIL: {len(faults)} difference(s) between {args.first} and {args.second}")
        sys.exit(1)
    print(f"pin_compare: PASS: {len(old['pins'])} signal pins, north, south and west unmoved, "
          f"east in order with spacing kept")


if __name__ == "__main__":
    main()

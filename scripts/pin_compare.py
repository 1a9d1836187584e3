#!/usr/bin/env python3
#------------------------------------------------------------------------------
# pin_compare.py
# Pin positions of two top-level revisions compared
#------------------------------------------------------------------------------
"""Compare the top's signal pins of two revisions, each given as a DEF or as
a pin file that this script wrote.

North, south and west pins must keep their coordinates, layer and shape.
East pins must keep their order along the edge, their spacing and their
depth from the edge. Exit 0 on a pass, 1 on any difference or on an input
that can't be read. --write saves the first revision's pin file.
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
    scale = int(units.group(1))
    micron = lambda value: Fraction(int(value), scale)
    box = tuple(micron(value) for value in die.groups())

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
        ports = []
        layer = None
        shape = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                if index < len(words) and words[index] == "MASK":
                    index += 2
                if index < len(words) and words[index] == "SPACING":
                    index += 2
                if index < len(words) and words[index] == "DESIGNRULEWIDTH":
                    index += 2
                values = [word for word in words[index:index + 8] if word not in ("(", ")")]
                if len(values) != 4:
                    raise ReadError(f"{path}: pin {name}: cannot read its LAYER rectangle")
                shape = tuple(micron(value) for value in values)
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                values = [word for word in words[index + 1:index + 5] if word not in ("(", ")")]
                if len(values) != 2 or index + 5 >= len(words):
                    raise ReadError(f"{path}: pin {name}: cannot read its {word} point")
                orient = words[index + 5]
                if layer is None or shape is None:
                    raise ReadError(f"{path}: pin {name}: placed with no LAYER shape")
                ports.append((layer, shape, micron(values[0]), micron(values[1]), orient))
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
    return {"path": path, "design": design.group(1) if design else "?", "die": box,
            "pins": pins, "supplies": supplies}


def read_pin_file(path):
    die = None
    design = "?"
    pins = {}
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if words[0] == "design" and len(words) == 2:
                    design = words[1]
                elif words[0] == "die" and len(words) == 5:
                    die = tuple(Fraction(word) for word in words[1:])
                elif words[0] == "pin" and len(words) == 12:
                    name = words[3]
                    shape = tuple(Fraction(word) for word in words[7:11])
                    port = (words[6], shape, Fraction(words[4]), Fraction(words[5]), words[11])
                    pins.setdefault(name, []).append(port)
                else:
                    raise ValueError
            except (ValueError, ZeroDivisionError):
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if die is None or not pins:
        raise ReadError(f"{path}: no die line or no pins")
    return {"path": path, "design": design, "die": die, "pins": pins, "supplies": 0}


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
        along = (lambda name: revision["pins"][name][0][3]) if side in ("west", "east") \
            else (lambda name: revision["pins"][name][0][2])
        names.sort(key=lambda name: (along(name), name))
    return sides


def microns(value):
    """Exact decimal of a DEF coordinate, at least three places."""
    places = 3
    while (value * 10 ** places).denominator != 1 and places < 9:
        places += 1
    return f"{float(value):.{places}f}"


def write_pin_file(revision, path):
    die = revision["die"]
    lines = [f"# Generated by scripts/pin_compare.py from {os.path.basename(revision['path'])}",
             "# pin   side   order  name  x_um  y_um  layer  shape_um (x1 y1 x2 y2)  orient",
             f"design {revision['design']}",
             "die " + " ".join(microns(value) for value in die)]
    rows = []
    for side in SIDES:
        for order, name in enumerate(revision["sides"][side]):
            for layer, shape, x, y, orient in revision["pins"][name]:
                rows.append(["pin", side, str(order), name, microns(x), microns(y), layer]
                            + [microns(value) for value in shape] + [orient])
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
    faults = []
    old_pins = old["pins"]
    new_pins = new["pins"]

    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"{name}: missing in the second revision")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"{name}: new in the second revision")

    # north, south and west
    for side in FIXED_SIDES:
        for name in old["sides"][side]:
            if name not in new_pins:
                continue
            if name not in new["sides"][side]:
                faults.append(f"{name}: moved from the {side} edge")
            elif old_pins[name] != new_pins[name]:
                layer, shape, x, y, orient = old_pins[name][0]
                moved_layer, moved_shape, moved_x, moved_y, moved_orient = new_pins[name][0]
                if (x, y) != (moved_x, moved_y):
                    faults.append(f"{name} ({side}): moved from ({microns(x)}, {microns(y)}) "
                                  f"to ({microns(moved_x)}, {microns(moved_y)}) um")
                else:
                    faults.append(f"{name} ({side}): layer, shape or orientation changed "
                                  f"({layer} {orient} to {moved_layer} {moved_orient})")

    # east: order, spacing and depth from the edge
    old_east = old["sides"]["east"]
    new_east = new["sides"]["east"]
    for name in old_east:
        if name in new_pins and name not in new_east:
            faults.append(f"{name}: no longer on the east edge")
    common = [name for name in old_east if name in new_east]
    new_order = [name for name in new_east if name in common]
    if common != new_order:
        for index, (before, after) in enumerate(zip(common, new_order)):
            if before != after:
                faults.append(f"east order differs from position {index}: {before} is now {after}")
                break
    else:
        old_x2 = old["die"][2]
        new_x2 = new["die"][2]
        for index, name in enumerate(common):
            layer, shape, x, y, orient = old_pins[name][0]
            moved_layer, moved_shape, moved_x, moved_y, moved_orient = new_pins[name][0]
            if (layer, shape, orient) != (moved_layer, moved_shape, moved_orient):
                faults.append(f"{name} (east): layer, shape or orientation changed")
            if old_x2 - x != new_x2 - moved_x:
                faults.append(f"{name} (east): {microns(old_x2 - x)} um from the edge, "
                              f"now {microns(new_x2 - moved_x)} um")
            if index > 0:
                previous = common[index - 1]
                gap = y - old_pins[previous][0][3]
                moved_gap = moved_y - new_pins[previous][0][3]
                if gap != moved_gap:
                    faults.append(f"{previous} to {name} (east): spacing {microns(gap)} um, "
                                  f"now {microns(moved_gap)} um")
    return faults, common


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="DEF or pin file of the reference revision")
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
    except (ReadError, OSError) as error:
        print(f"pin_compare: FAIL: {error}")
        sys.exit(1)

    if args.write:
        write_pin_file(old, args.write)
    if args.write_second and new:
        write_pin_file(new, args.write_second)
    if not new:
        print(f"pin_compare: wrote {len(old['pins'])} pins of {args.first} to {args.write}")
        return

    faults, east = compare(old, new)
    counts = {side: len(old["sides"][side]) for side in SIDES}
    if not old["pins"] or not east:
        faults.append("no signal pins, or none on the east edge, in the first revision")
    if faults:
        for fault in faults[:LISTED]:
            print(f"  {fault}")
        if len(faults) > LISTED:
            print(f"  ... and {len(faults) - LISTED} more")
        print(f"pin_compare: FAIL: {len(faults)} difference(s) between {args.first} and {args.second}")
        sys.exit(1)

    shift = new["die"][2] - old["die"][2]
    offset = new["pins"][east[0]][0][3] - old["pins"][east[0]][0][3]
    print(f"pin_compare: PASS: {counts['north']} north, {counts['south']} south and {counts['west']} west "
          f"pins unmoved; {counts['east']} east pins in order with spacing kept "
          f"(edge moved {microns(shift)} um, pins {microns(offset)} um along it)")


if __name__ == "__main__":
    main()

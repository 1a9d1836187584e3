#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gds_xor.py
# Layer-by-layer XOR of two GDS files
#------------------------------------------------------------------------------
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("gds_xor: FAIL: the klayout module is missing (run with the Python that carries it)")
    sys.exit(1)


def fail(text):
    print(f"gds_xor: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--cell", help="top cell (default: the single top cell of each file)")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        if not os.path.isfile(path):
            fail(f"missing {path}")
        layout = db.Layout()
        layout.read(path)
        tops = [cell for cell in layout.top_cells() if args.cell in (None, cell.name)]
        if len(tops) != 1:
            fail(f"{path}: {len(tops)} top cells{' named ' + args.cell if args.cell else ''}")
        layouts.append((layout, tops[0]))

    (first, first_top), (second, second_top) = layouts
    if first.dbu != second.dbu:
        fail(f"database units differ: {first.dbu} and {second.dbu}")
    if first_top.name != second_top.name:
        fail(f"top cells differ: {first_top.name} and {second_top.name}")

    layers = {}
    for layout, index in ((first, 0), (second, 1)):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            layers.setdefault((info.layer, info.datatype), [None, None])[index] = layer

    differences = []
    shapes = 0
    for (number, datatype), (a, b) in sorted(layers.items()):
        region_a = db.Region(first_top.begin_shapes_rec(a)) if a is not None else db.Region()
        region_b = db.Region(second_top.begin_shapes_rec(b)) if b is not None else db.Region()
        shapes += region_a.count() + region_b.count()
        xor = region_a ^ region_b
        if not xor.is_empty():
            differences.append(f"{number}/{datatype}: {xor.count()} polygons, {xor.area() * first.dbu ** 2:.4f} um2")
    if not layers:
        fail("no layer in either file")
    if differences:
        for line in differences:
            print(f"  {line}")
        fail(f"{len(differences)} of {len(layers)} layers differ between {args.first} and {args.second}")
    print(f"gds_xor: PASS: {len(layers)} layers of {first_top.name}, {shapes} shapes, no difference")


if __name__ == "__main__":
    main()

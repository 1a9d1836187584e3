#!/usr/bin/env python3
#------------------------------------------------------------------------------
# narrow_plan.py
# Floorplan description of the narrowed top
#------------------------------------------------------------------------------
"""Write the narrowed top's floorplan description for the floorplan check,
from the base's description and the narrowed edge it names."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="floorplan.json of the base top")
    parser.add_argument("out", help="floorplan.json to write")
    args = parser.parse_args()

    try:
        with open(args.base, encoding="utf-8") as source:
            plan = json.load(source)
        edge = plan["narrowed_edge_um"]
        die = plan["die"]
    except (OSError, ValueError, KeyError) as error:
        print(f"narrow_plan: {args.base}: {error}")
        return 1
    ceded = round(die[2] - edge, 3)
    if ceded <= 0:
        print(f"narrow_plan: the narrowed edge {edge} um is not inside the base die")
        return 1

    # the die and core lose the strip, and the east column moves with the edge
    plan["die"] = [die[0], die[1], edge, die[3]]
    core = plan["core"]
    plan["core"] = [core[0], core[1], round(core[2] - ceded, 3), core[3]]
    column = plan["east_column"]
    plan["east_column"] = [round(column[0] - ceded, 3), column[1], round(column[2] - ceded, 3), column[3]]

    # the strip's keep-out goes; partitions, macros and pins keep their plan
    plan["keepouts"] = [keepout for keepout in plan["keepouts"] if keepout["box"][2] <= column[0] - ceded]
    plan["revision"] = "narrow"

    with open(args.out, "w", encoding="utf-8") as target:
        json.dump(plan, target, indent=1)
        target.write("\n")
    print(f"narrow_plan: die {edge:.3f} x {die[3]:.3f} um, {ceded:.3f} um ceded, {len(plan['keepouts'])} keep-outs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

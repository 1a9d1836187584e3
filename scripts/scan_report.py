#!/usr/bin/env python3
#------------------------------------------------------------------------------
# scan_report.py
# Top scan flops by region, and scan wire
#------------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

ROUTED = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
REGIONS = ("west_column", "centre_channel", "row_channel", "east_column")


def fail(text):
    print(f"scan_report: FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


#==============================================================================
# Inputs
#==============================================================================

def read_members(path):
    chains = {}
    with open(path, encoding="utf-8") as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                fail(f"{path}: cannot read '{line.strip()}'")
            chains.setdefault(words[0], []).append(words[2])
    if not chains:
        fail(f"{path}: no chain members")
    return chains


def read_def(path):
    """Component places and cells, and each net's connections and routed
    length, in um."""
    places, cells, nets = {}, {}, {}
    section = None
    units = None
    current = None
    with open(path, encoding="utf-8", errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
                continue
            elif words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = plain(words[1])
                cells[name] = words[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[name] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": [], "length": 0}
                    nets[plain(words[1])] = current
                    current["pins"] = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                                       if a != "*" and not re.match(r"^-?\d+$", a)]
                    continue
                if current is None:
                    continue
                if "ROUTED" in words or "NEW" in words:
                    points = ROUTED.findall(line.split("RECT")[0])
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            current["length"] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                elif words[0] == "(":
                    current["pins"] += [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)]
    if units is None or not places or not nets:
        fail(f"{path}: no units, components or nets read")
    return places, cells, nets, units


#==============================================================================
# Regions
#==============================================================================

def regions_from(plan):
    width = plan["partition"]["width"]
    height = plan["partition"]["height"]
    boxes = [(p["x"], p["y"], p["x"] + width, p["y"] + height) for p in plan["partitions"]]
    west_edge = min(box[0] for box in boxes)
    east_edge = max(box[2] for box in boxes)
    west_right = max(box[2] for box in boxes if box[0] == west_edge)
    east_left = min(box[0] for box in boxes if box[0] != west_edge)
    lower_top = min(box[3] for box in boxes)
    upper_bottom = max(box[1] for box in boxes)

    def region(x, y):
        if x < west_edge:
            return "west_column"
        if x >= east_edge:
            return "east_column"
        if west_right <= x < east_left:
            return "centre_channel"
        if lower_top <= y < upper_bottom:
            return "row_channel"
        return "other"
    return region


#==============================================================================
# Main
#==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the top")
    parser.add_argument("--members", required=True, help="chain members from top_chains.py")
    parser.add_argument("--chains", required=True, help="chain table from top_chains.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.def_path, args.floorplan, args.members, args.chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(args.floorplan, encoding="utf-8") as source:
        region = regions_from(json.load(source))
    members = read_members(args.members)
    places, cells, nets, units = read_def(args.def_path)
    with open(args.chains, encoding="utf-8") as source:
        rows = [line.split() for line in source if line.strip() and not line.startswith("#")]
    lengths = {row[0]: (int(row[4]), row[3]) for row in rows}

    # flops by region and links between consecutive top flops
    lines = ["chain      clock     length  top  " + "  ".join(f"{name:>14}" for name in REGIONS) + "  link_um"]
    totals = dict.fromkeys(REGIONS + ("other",), 0)
    link_total = 0.0
    flops = set()
    for chain in sorted(lengths, key=lambda name: int(name[5:])):
        counts = dict.fromkeys(REGIONS + ("other",), 0)
        previous = None
        link = 0.0
        for flop in members.get(chain, []):
            if flop not in places:
                fail(f"{chain}: {flop} is not placed in {args.def_path}")
            x, y = (value / units for value in places[flop])
            counts[region(x, y)] += 1
            if previous:
                link += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            flops.add(flop)
        for name in counts:
            totals[name] += counts[name]
        link_total += link
        length, clock = lengths[chain]
        lines.append(f"{chain:<10} {clock:<9} {length:>6} {len(members.get(chain, [])):>4}  "
                     + "  ".join(f"{counts[name]:>14}" for name in REGIONS) + f"  {link:8.0f}")
        if counts["other"]:
            fail(f"{chain}: {counts['other']} flops outside the four regions")

    # routed wire of the chains' own nets
    scan_nets = set()
    shared = 0
    scan_wire = 0.0
    for name, net in nets.items():
        loads = [(component, pin) for component, pin in net["pins"]
                 if (component in flops and pin == "SI") or (component == "PIN" and pin.startswith("scan_out"))]
        if not loads:
            continue
        others = [(component, pin) for component, pin in net["pins"]
                  if (component, pin) not in loads and pin not in ("QN", "Y")
                  and not (component == "PIN" and pin.startswith("scan_in"))
                  and not re.match(r"^scan_out\[", pin)]
        scan_nets.add(name)
        if others:
            shared += 1
        else:
            scan_wire += net["length"] / units

    longest = max(length for length, _ in lengths.values())
    lines += ["", "total      " + " " * 21 + "  ".join(f"{totals[name]:>14}" for name in REGIONS)
              + f"  {link_total:8.0f}",
              "", f"shift cycles per pattern      {longest}",
              f"chain nets                    {len(scan_nets)}, {shared} of them also functional",
              f"routed wire of scan-only nets {scan_wire:.0f} um",
              f"links between top flops       {link_total:.0f} um, Manhattan between cell origins"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as output:
        output.write(f"# Generated by scripts/scan_report.py from {os.path.abspath(args.def_path)}\n")
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"scan_report: DONE: longest chain {longest}, {sum(totals.values())} top flops, "
          f"scan-only wire {scan_wire:.0f} um, links {link_total:.0f} um ({args.out})")


if __name__ == "__main__":
    main()

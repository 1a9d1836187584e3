#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py: placed or routed design against floorplan targets
# -----------------------------------------------------------------------------
"""Holds a placed or routed DEF and the flow's settings to the floorplan.

Checks outline, utilization, keep-outs, pin sides and order, macro
orientation, scan chains, the scan enable tree, routing layers and, on a
routed top, the top's wires over its partitions. Prints
one line per check and ends with FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).
"""
import argparse
import json
import os
import re
import sys

FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
sys.path.insert(0, os.path.join(FLOW_DIR, "floorplan"))
import lef  # noqa: E402

UTIL_FLOOR       = 0.8
CHAIN_SPREAD     = 0.10
EDGE_TOLERANCE   = 0.5
PIN_FACING_ROOM  = 10.0
CHANNEL_LIMIT    = 12.0
ROUTED_BAND      = 0.03

# place_macro puts a block's pins on their tracks, which moves it by up to
# half a track pitch of the upper layers.
PLACE_TOLERANCE  = 0.1

ORIENT_DEF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
              "FW": "MXR90", "FE": "MYR90"}


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = []
        self.special_layers = set()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.units = int(match.group(1))
    scale = float(design.units)
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(v) / scale for v in match.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design.rows.append((x / scale, y / scale, (x + count * step) / scale))

    section = section_text(text, "COMPONENTS")
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design.components[name] = (master, location)

    section = section_text(text, "PINS")
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        special = "+ SPECIAL" in statement
        entry = {"net": unescape(net.group(1)) if net else None, "special": special,
                 "layer": layer.group(1) if layer else None, "location": None}
        if place and layer:
            x1, y1, x2, y2 = (int(v) / scale for v in layer.groups()[1:])
            ox, oy = int(place.group(2)) / scale, int(place.group(3)) / scale
            entry["location"] = (ox + (x1 + x2) / 2, oy + (y1 + y2) / 2)
        design.pins[name] = entry

    section = section_text(text, "NETS")
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        # Connections stand before the first property; routing points follow it
        head = statement.split(" + ", 1)[0]
        design.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        design.wires.extend((name, layer, box) for layer, box in wire_boxes(statement, scale))

    section = section_text(text, "SPECIALNETS")
    design.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))
    return design


def wire_boxes(statement, scale):
    """Each routed piece of a net as its layer and the box of its points.

    A piece is 'ROUTED LAYER' or 'NEW LAYER' and its points, where '*' repeats
    the coordinate before; a single point is a via's landing on that layer.
    """
    pieces = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: (?:MASK \d+|TAPER|TAPERRULE \S+|STYLE \d+))*)"
                             r"((?: \( [^()]* \))+)", statement):
        layer = match.group(1)
        xs, ys = [], []
        x = y = None
        for point in re.findall(r"\( ([^()]*) \)", match.group(3)):
            words = point.split()
            if len(words) < 2:
                raise SystemExit(f"check_floorplan: cannot read the routing point '( {point} )'")
            x = x if words[0] == "*" else int(words[0]) / scale
            y = y if words[1] == "*" else int(words[1]) / scale
            if x is None or y is None:
                raise SystemExit(f"check_floorplan: a routing point repeats a coordinate before any: '( {point} )'")
            xs.append(x)
            ys.append(y)
        pieces.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pieces


def section_text(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"check_floorplan: the DEF has no {name} section")
    return match.group(1)


def read_make(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            # A revision's settings include the base's from the flow folder.
            # Other includes, such as the floorplan's, are given as settings.
            match = re.match(r"\s*-?include\s+\$\(FLOW_DIR\)(\S+)\s*$", line)
            if match:
                settings.update(read_make(FLOW_DIR + match.group(1)))
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# -----------------------------------------------------------------------------
# checks
# -----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failures = 0
        self.count = 0
        self.first = None

    def report(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<22} {detail}")
        self.count += 1
        if not passed:
            self.failures += 1
            self.first = self.first or name


def footprint(component, library):
    master, location = component
    macro = library.macros.get(master)
    if macro is None or location is None:
        return None
    x, y, orient = location
    width, height = macro.width, macro.height
    if ORIENT_DEF.get(orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(box, region):
    return box[0] >= region[0] - 1e-6 and box[2] <= region[2] + 1e-6 \
        and box[1] >= region[1] - 1e-6 and box[3] <= region[3] + 1e-6


def check_outline(checks, design, plan):
    die = list(design.die)
    planned = plan["die"]
    passed = all(abs(a - b) < 0.01 for a, b in zip(die, planned))
    checks.report("outline", passed, f"die {die[2]:.2f} x {die[3]:.2f} um, planned {planned[2]:.2f} x {planned[3]:.2f}")


def standard_cells(design, library):
    for name, component in design.components.items():
        macro = library.macros.get(component[0])
        if macro is None or macro.kind == "BLOCK":
            continue
        if component[0].startswith(("FILLER", "DECAP")):
            continue
        yield name, component, macro


def check_utilization(checks, design, plan, library, routed):
    site = next(iter(library.sites.values()))
    row_area = sum((x2 - x1) * site.height for x1, _, x2 in design.rows)
    cell_area = sum(macro.area for _, _, macro in standard_cells(design, library))
    util = cell_area / row_area if row_area else 0.0
    target = plan["routed_util_target"]

    # A routed partition is held to its target within the band. A top has
    # no such target, and a placed design has yet to grow by the tree and
    # the repairs.
    if routed and plan["level"] == "partition":
        low, high = target - ROUTED_BAND, target + ROUTED_BAND
        checks.report("utilization", low <= util <= high,
                      f"{100 * util:.1f} % of the rows, routed target {100 * target:.0f} % "
                      f"within {100 * ROUTED_BAND:.0f} points")
        return
    low = UTIL_FLOOR * plan["placement_util_target"]
    checks.report("utilization", low <= util <= target,
                  f"{100 * util:.1f} % of the rows (first placement planned near "
                  f"{100 * plan['placement_util_target']:.1f} %, routed target {100 * target:.0f} %)")


def check_keepouts(checks, design, plan, library):
    halo = plan["halo_um"]
    blocks = {}
    for name, component in design.components.items():
        macro = library.macros.get(component[0])
        if macro is not None and macro.kind == "BLOCK":
            blocks[name] = footprint(component, library)

    intruders = []
    for name, component, macro in standard_cells(design, library):
        box = footprint(component, library)
        if box is None:
            intruders.append(f"{name} unplaced")
            continue
        for block, area in blocks.items():
            grown = (area[0] - halo, area[1] - halo, area[2] + halo, area[3] + halo)
            if overlap(box, grown):
                intruders.append(f"{name} in the halo of {block}")
                break
    checks.report("halos", not intruders,
                  f"{len(intruders)} cells inside a {halo} um macro halo" + (f", first {intruders[0]}" if intruders else ""))

    for keepout in plan["keepouts"]:
        region = keepout["box"]
        inside_cells = [name for name, component, macro in standard_cells(design, library)
                        if footprint(component, library) and overlap(footprint(component, library), region)
                        and "WELLTAP" not in macro.kind and not component[0].startswith("TAPCELL")]
        inside_blocks = [name for name, box in blocks.items() if overlap(box, region)]
        if keepout["kind"] == "soft":
            checks.report("keep-out (soft)", not inside_blocks,
                          f"{len(inside_cells)} cells placed by legalization or repair in the channel "
                          f"{region[0]:.1f}..{region[2]:.1f} um, no macro")
        else:
            rows = [row for row in design.rows if row[0] < region[2] - 1e-6 and row[2] > region[0] + 1e-6
                    and region[1] - 1e-6 <= row[1] < region[3]]
            passed = not inside_cells and not inside_blocks and not rows
            checks.report("keep-out (strip)", passed,
                          f"{len(inside_cells)} cells, {len(inside_blocks)} blocks, {len(rows)} rows in "
                          f"x {region[0]:.1f}..{region[2]:.1f} um")


def side_of(location, die):
    x, y = location
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else None


def check_pins(checks, design, plan):
    wrong = []
    order_faults = []
    planned = set()
    for side, bits in plan["pins"].items():
        layer = plan["pin_layers"][side]
        positions = []
        for bit in bits:
            planned.add(bit)
            pin = design.pins.get(bit)
            if pin is None or pin["location"] is None:
                wrong.append(f"{bit} missing or unplaced")
                continue
            placed_side = side_of(pin["location"], design.die)
            if placed_side != side or pin["layer"] != layer:
                wrong.append(f"{bit} on {placed_side} {pin['layer']}, planned {side} {layer}")
            positions.append(pin["location"][1] if side in ("W", "E") else pin["location"][0])
        if any(b <= a for a, b in zip(positions, positions[1:])):
            order_faults.append(side)
    signal_pins = {name for name, pin in design.pins.items() if not pin["special"]}
    unplanned = sorted(signal_pins - planned)
    checks.report("pin sides", not wrong and not unplanned,
                  f"{len(planned)} pins on their planned edge and layer"
                  + (f"; {len(wrong)} not, first {wrong[0]}" if wrong else "")
                  + (f"; {len(unplanned)} unplanned, first {unplanned[0]}" if unplanned else ""))
    checks.report("pin order", not order_faults,
                  "every edge in its planned order" if not order_faults else f"order broken on {order_faults}")


def pin_edge_after(edge, orient):
    mirror_y = {"W": "E", "E": "W", "S": "S", "N": "N"}
    mirror_x = {"W": "W", "E": "E", "S": "N", "N": "S"}
    rotate = {"W": "E", "E": "W", "S": "N", "N": "S"}
    if orient == "MY":
        return mirror_y[edge]
    if orient == "MX":
        return mirror_x[edge]
    if orient == "R180":
        return rotate[edge]
    return edge


def check_macros(checks, design, plan, library):
    faults = []
    core = plan["core"]
    boxes = {}
    for entry in plan["macros"] + plan.get("partitions", []):
        component = design.components.get(entry["name"])
        if component is None or component[1] is None:
            faults.append(f"{entry['name']} missing or unplaced")
            continue
        boxes[entry["name"]] = footprint(component, library)
        orient = ORIENT_DEF.get(component[1][2], component[1][2])
        if orient != entry["orient"]:
            faults.append(f"{entry['name']} is {orient}, planned {entry['orient']}")
        if abs(component[1][0] - entry["x"]) > PLACE_TOLERANCE or abs(component[1][1] - entry["y"]) > PLACE_TOLERANCE:
            faults.append(f"{entry['name']} at {component[1][0]:.3f} {component[1][1]:.3f}, planned "
                          f"{entry['x']:.3f} {entry['y']:.3f}")

    # pin edges face room for logic, not the core's edge or a neighbour's back
    for entry in plan["macros"]:
        box = boxes.get(entry["name"])
        if box is None:
            continue
        edge = pin_edge_after(entry["pin_edge"], entry["orient"])
        if edge == "W":
            room = box[0] - max([core[0]] + [b[2] for n, b in boxes.items() if n != entry["name"]
                                             and b[2] <= box[0] + 1e-6 and b[1] < box[3] and box[1] < b[3]])
        elif edge == "E":
            room = min([core[2]] + [b[0] for n, b in boxes.items() if n != entry["name"]
                                    and b[0] >= box[2] - 1e-6 and b[1] < box[3] and box[1] < b[3]]) - box[2]
        else:
            room = 0.0
        if room < PIN_FACING_ROOM:
            faults.append(f"{entry['name']} has its pins on {edge} with {room:.1f} um of room")

    for block in design.components:
        master = library.macros.get(design.components[block][0])
        if master is not None and master.kind == "BLOCK" and block not in boxes:
            faults.append(f"{block} is not in the floorplan")
    checks.report("macros", not faults,
                  f"{len(boxes)} blocks placed and oriented as planned, pin edges facing logic"
                  if not faults else f"{len(faults)} faults, first {faults[0]}")

    if plan.get("partitions"):
        parts = [boxes[p["name"]] for p in plan["partitions"] if p["name"] in boxes]
        gaps = []
        for a in parts:
            for b in parts:
                if a is b:
                    continue
                if b[0] >= a[2] - 1e-6 and b[1] < a[3] and a[1] < b[3]:
                    gaps.append(b[0] - a[2])
                if b[1] >= a[3] - 1e-6 and b[0] < a[2] and a[0] < b[2]:
                    gaps.append(b[1] - a[3])
        widest = max(gaps) if gaps else 0.0
        checks.report("channels", bool(gaps) and widest <= CHANNEL_LIMIT + 1e-6,
                      f"widest channel between partitions {widest:.2f} um, limit {CHANNEL_LIMIT} um")
        strip = plan["narrowed_edge_um"]
        reach = max(box[2] for box in boxes.values())
        checks.report("narrowed edge", reach <= strip - 1e-6,
                      f"blocks reach x {reach:.2f} um, the narrowed die ends at {strip:.2f} um")


def read_part_chains(path):
    """Length and clock of each partition chain by its scan_out pin."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 6 and words[0].startswith("chain"):
                chains[words[2]] = (int(words[4]), words[3])
    return chains


def check_scan(checks, design, plan, library, part_chains=None):
    drivers = {}
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            loads.setdefault(net, []).append((instance, pin))
    pin_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_of[(instance, pin)] = net
            if instance == "PIN":
                pin_of[("PIN", pin)] = net
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if pin in ("QN", "Y", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = (instance, pin)

    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    sync = tuple(plan["sync_prefixes"])
    synchronizers = {name for name in design.components if name.startswith(tuple(p + "." for p in sync))
                     or name.startswith(tuple(p + "/" for p in sync))}

    def through_buffers(net):
        """Sinks of a net behind buffers and inverters, with their parity.

        The placer's repairs may move a load behind an existing inverter and
        a new one, so a link is any path of buffers and inverters, and it
        keeps its polarity when the inverters on it are even in number.
        """
        sinks, nets, pending = [], {net: 0}, [(net, 0)]
        while pending:
            current, parity = pending.pop()
            for instance, pin in loads.get(current, []):
                master = design.components.get(instance, ("", None))[0]
                if pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master):
                    behind = pin_of.get((instance, "Y"))
                    flipped = parity ^ (1 if "INV" in master else 0)
                    if behind is not None and behind not in nets:
                        nets[behind] = flipped
                        pending.append((behind, flipped))
                elif (instance, pin) != drivers.get(current):
                    sinks.append((instance, pin, parity))
        return sinks, nets

    # A segment of top flops may follow a partition's chain, from the
    # partition's scan_out pin to a scan_out port; its chain counts the
    # partition's flops too.
    port_outputs = {pin_of[("PIN", name)] for name in design.pins
                    if name.startswith("scan_out[") and ("PIN", name) in pin_of}
    starts = [(chain_in, pin_of.get(("PIN", chain_in)), chain_out, clock, 0)
              for chain_in, chain_out, clock in plan["scan_chains"]]
    partitions = {entry["name"] for entry in plan.get("partitions", [])}
    faults = []
    for (instance, pin), net in sorted(pin_of.items()):
        if instance not in partitions or not re.match(r"^scan_out\[\d+\]$", pin):
            continue
        if part_chains is None or pin not in part_chains:
            faults.append(f"{instance}/{pin} starts a segment, and no partition chain file gives its length")
            continue
        length, clock = part_chains[pin]
        starts.append((f"{instance}/{pin}", net, None, clock, length))

    seen = set()
    lengths = []
    for chain_in, net, chain_out, clock, length in starts:
        last = None
        while net is not None:
            sinks, nets = through_buffers(net)
            nexts = [instance for instance, pin, parity in sinks if pin == "SI"]
            if any(parity for _, pin, parity in sinks if pin == "SI"):
                faults.append(f"{chain_in} links {nexts[0]} through an odd number of inverters")
            if not nexts:
                break
            if len(nexts) > 1:
                faults.append(f"{chain_in} forks at net {net}")
                break
            flop = nexts[0]
            if flop in seen:
                faults.append(f"{chain_in} reaches {flop} twice")
                break
            seen.add(flop)
            if flop in synchronizers:
                faults.append(f"{chain_in} passes synchronizer flop {flop}")
            length += 1
            last = flop
            net = pin_of.get((flop, "QN"))
        reached = through_buffers(net)[1] if net is not None else {}
        if chain_out is None:
            ends = [end for end in port_outputs if reached.get(end, 1) == 0]
        else:
            ends = [end for end in [pin_of.get(("PIN", chain_out))] if reached.get(end, 1) == 0]
        if len(ends) != 1:
            faults.append(f"{chain_in} does not end on {chain_out or 'one scan_out port'}")
        elif last in synchronizers:
            faults.append(f"{chain_in} ends on a synchronizer")
        lengths.append((clock, length))

    missing = scan_flops - seen
    by_clock = {}
    for clock, length in lengths:
        by_clock.setdefault(clock, []).append(length)
    spread_faults = []
    for clock, values in by_clock.items():
        if max(values) - min(values) > max(1, CHAIN_SPREAD * max(values)):
            spread_faults.append(f"{clock} {values}")
    stray_sync = [name for name in synchronizers if design.components[name][0].startswith("SDF")]
    passed = not faults and not missing and not spread_faults and not stray_sync and scan_flops
    detail = f"{len(starts)} chains, lengths {[l for _, l in lengths]}, {len(scan_flops)} scan flops"
    if missing:
        detail += f"; {len(missing)} off every chain, first {sorted(missing)[0]}"
    if faults:
        detail += f"; {faults[0]}"
    if spread_faults:
        detail += f"; unbalanced {spread_faults[0]}"
    if stray_sync:
        detail += f"; synchronizer swapped: {stray_sync[0]}"
    checks.report("scan chains", bool(passed), detail)

    # enable tree: every scan flop's SE reached from the port through buffers
    enable_net = pin_of.get(("PIN", "scan_en"))
    sinks, nets = through_buffers(enable_net) if enable_net else ([], {})
    reached = {(instance, pin) for instance, pin, parity in sinks if parity == 0}
    widest = max((len([1 for instance, pin in loads.get(net, []) if (instance, pin) != drivers.get(net)])
                  for net in nets), default=0)
    unreached = [flop for flop in scan_flops if (flop, "SE") not in reached]
    limit = plan.get("scan_fanout", 16)
    checks.report("scan enable tree", not unreached and widest <= limit,
                  f"{len(scan_flops) - len(unreached)} of {len(scan_flops)} scan enables reached through "
                  f"{len(nets)} nets, widest fanout {widest}, limit {limit}")


def check_layers(checks, design, plan, settings, abstract, library):
    top = plan["routing_layers"][1]
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != top:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned {top}")
    routing = [name for name in library.routing_layers() if re.match(r"^M\d+$", name)]
    top_level = routing.index(top)
    for name, pin in design.pins.items():
        if pin["layer"] and not pin["special"] and routing.index(pin["layer"]) > top_level:
            faults.append(f"pin {name} on {pin['layer']}")
    if plan["level"] == "partition":
        above = sorted(layer for layer in design.special_layers if routing.index(layer) > top_level)
        if above:
            faults.append(f"supply grid on {above}")
    if abstract:
        with open(abstract) as handle:
            text = handle.read()
        obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
        blocked = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
        wanted = routing[:routing.index("M5") + 1]
        if blocked != wanted:
            faults.append(f"abstract blocks {blocked}, wanted {wanted}")
        pin_layers = set(re.findall(r"^\s*LAYER (\S+) ;", text[:obstruction.start()] if obstruction else text, re.M))
        high = sorted(layer for layer in pin_layers if layer in routing and routing.index(layer) > routing.index("M5"))
        if high:
            faults.append(f"abstract pins on {high}")
    checks.report("routing layers", not faults,
                  f"signals to {top}" + (", abstract blocks M1 to M5" if abstract else "")
                  + (f"; {faults[0]}" if faults else ""))


def check_wires_over_blocks(checks, design, abstract):
    """No top wire on a layer that the partition's abstract blocks enters it.

    The abstract blocks every layer up to its top one over the whole block,
    but for the open supply straps on that top layer, so a top wire there
    would short to the partition or its straps. A wire may enter a block only
    as deep as the block's deepest signal pin reaches from its edge, plus a
    tenth of a micron.
    """
    with open(abstract) as handle:
        text = handle.read()
    name = re.search(r"^\s*MACRO (\S+)", text, re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not (name and obstruction and size):
        checks.report("wires over blocks", False, f"{abstract} has no MACRO, SIZE or OBS to read")
        return
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))
    width, height = float(size.group(1)), float(size.group(2))
    depth = 0.0
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2)):
            x1, y1, x2, y2 = (float(v) for v in rect)
            depth = max(depth, min(x2, y2, width - x1, height - y1))
    margin = depth + 0.1
    blocks = []
    for instance, (master, location) in design.components.items():
        if master != name.group(1) or location is None:
            continue
        x, y, orient = location
        w, h = (height, width) if ORIENT_DEF.get(orient, "R0") in ("R90", "R270", "MXR90", "MYR90") else (width, height)
        blocks.append((instance, (x + margin, y + margin, x + w - margin, y + h - margin)))
    if not blocks:
        checks.report("wires over blocks", False, f"no instance of {name.group(1)} is placed")
        return
    if not design.wires:
        checks.report("wires over blocks", False, "the routed DEF holds no routed wire")
        return
    faults = []
    for net, layer, box in design.wires:
        if layer not in blocked:
            continue
        for instance, inner in blocks:
            if box[0] < inner[2] and inner[0] < box[2] and box[1] < inner[3] and inner[1] < box[3]:
                faults.append(f"{net} on {layer} over {instance}")
                break
    nets = sorted({fault.split(" on ")[0] for fault in faults})
    checks.report("wires over blocks", not faults,
                  f"{len(design.wires)} wire pieces, none on {', '.join(sorted(blocked, key=lambda l: int(l[1:])))} "
                  f"over {len(blocks)} blocks (edge room {margin:.2f} um)" if not faults else
                  f"{len(nets)} nets on a blocked layer over a block, first {faults[0]}")


# -----------------------------------------------------------------------------
# command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the level")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's settings (make files)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--abstract", help="the partition's abstract LEF")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed")
    parser.add_argument("--part-chains", help="the partition's chain file, for chains that pass a partition")
    args = parser.parse_args()

    for path in [args.def_file, args.floorplan] + args.settings + args.lef + ([args.abstract] if args.abstract else []) \
            + ([args.part_chains] if args.part_chains else []):
        if not os.path.isfile(path):
            print(f"FAIL  inputs                 {path} is missing")
            print(f"FLOORPLAN FAIL: {path} is missing")
            return 1

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    library = lef.Library()
    for path in args.lef:
        library.read(path)
    design = read_def(args.def_file)
    settings = {}
    for path in args.settings:
        settings.update(read_make(path))

    print(f"check_floorplan: {plan['design']} ({plan['level']}) from {args.def_file}")
    checks = Checks()
    check_outline(checks, design, plan)
    check_utilization(checks, design, plan, library, args.routed)
    check_keepouts(checks, design, plan, library)
    check_pins(checks, design, plan)
    check_macros(checks, design, plan, library)
    check_scan(checks, design, plan, library, read_part_chains(args.part_chains) if args.part_chains else None)
    check_layers(checks, design, plan, settings, args.abstract, library)
    if args.routed and args.abstract and plan["level"] == "top":
        check_wires_over_blocks(checks, design, args.abstract)

    if checks.failures == 0:
        print(f"FLOORPLAN PASS: {checks.count} checks of {plan['design']}")
    else:
        print(f"FLOORPLAN FAIL: {checks.failures} of {checks.count} checks of {plan['design']}, "
              f"first {checks.first}")
    return 0 if checks.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

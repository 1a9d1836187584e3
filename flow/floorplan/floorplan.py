#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py: outline, macros, pins and keep-outs per level
# -----------------------------------------------------------------------------
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef  # noqa: E402
import netlist  # noqa: E402

# -----------------------------------------------------------------------------
# settings
# -----------------------------------------------------------------------------
# outline
TOP_DIE            = (386.10, 241.92)
EAST_STRIP         = 0.08
TOP_MARGIN         = 2.16
PART_MARGIN        = 1.08
CHANNEL            = 12.0
PLACE_SLACK        = 0.2

# utilization and growth
PART_ROUTED_UTIL   = 0.54
TOP_ROUTED_UTIL    = 0.50
EAST_ROUTED_UTIL   = 0.40
PART_GROWTH        = 0.092
TREE_REPAIR_GROWTH = 0.16
TAP_DISTANCE       = 25.0

# partition macro group
PART_HALO          = 2.0
MACRO_CHANNEL      = 18.0
CHANNEL_DENSITY    = 1.0
MIN_LOGIC_WIDTH    = 20.0

# top columns and SRAMs
TOP_HALO           = 1.0
EAST_MIN_WIDTH     = 8.64

# partition supply straps
# These follow the M5 straps of flow/pdn/tfo_part.tcl, which alternate VSS
# and VDD every 2.16 um from the die's origin and are 0.12 um wide.
STRAP_STEP         = 2.16
STRAP_HALF         = 0.06
STRAP_CLEARANCE    = 0.1

# pins and routing layers
PIN_LENGTH         = 0.24
PIN_WIDTH          = 0.024
PART_LAYERS        = ("M1", "M5")
TOP_LAYERS         = ("M1", "M7")

# scan
SCAN_FANOUT        = 16
SCAN_STRIPE        = 10.0
TOP_CHAIN_CLOCKS   = ("core_clk", "core_clk", "core_clk", "tim_clk")
SYNC_MODULES       = ("tfo_sync_bit", "tfo_reset_sync")
SCAN_TWINS = [
    (re.compile(r"^DFFHQNx([123])_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2", False),
    (re.compile(r"^DFFHQx4_(ASAP7_75t_\w+)$"), r"SDFHx4_\1", True),
]


# -----------------------------------------------------------------------------
# helpers
# -----------------------------------------------------------------------------
def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-9)
    elif mode == "down":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def on_track(value, pitch, offset):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def load_library(paths):
    library = lef.Library()
    for path in paths:
        library.read(path)
    return library


def load_top_module(path, name):
    modules = netlist.read(path)
    if name not in modules:
        raise SystemExit(f"floorplan: {path} has no module {name}")
    return modules[name], modules


def scan_twin(cell):
    for pattern, replacement, inverts in SCAN_TWINS:
        if pattern.match(cell):
            return pattern.sub(replacement, cell), inverts
    return None, False


def cell_figures(module, library, blocks=()):
    figures = {"cells": 0, "cell_area": 0.0, "flops": 0, "scan_area": 0.0, "macros": [],
               "block": blocks[0] if blocks else None}
    for instance in module.instances:
        master = library.macros.get(instance.cell)
        if master is None:
            if instance.cell in blocks:
                figures["macros"].append(instance)
                continue
            raise SystemExit(f"floorplan: no LEF for cell {instance.cell} of {instance.name}")
        if master.kind == "BLOCK":
            figures["macros"].append(instance)
            continue
        figures["cells"] += 1
        figures["cell_area"] += master.area
        twin, _ = scan_twin(instance.cell)
        if twin is not None and not is_synchronizer(instance.name):
            figures["flops"] += 1
            figures["scan_area"] += library.macros[twin].area - master.area
    return figures


SYNC_PREFIXES = []


def find_instances(rtl_dir, top, modules):
    """Instance paths of the given modules, from the RTL's hierarchy."""
    sources = {}
    for name in sorted(os.listdir(rtl_dir)):
        if name.endswith(".sv") or name.endswith(".v"):
            with open(os.path.join(rtl_dir, name)) as handle:
                text = netlist.strip_comments(handle.read())
            for module_name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
                sources[module_name] = body

    instance_pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", re.M)
    generate_pattern = re.compile(r"for\s*\(\s*(?:genvar\s+)?(\w+)\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)[^)]*\)\s*begin\s*:\s*(\w+)")

    paths = []

    def walk(module_name, prefix):
        body = sources.get(module_name)
        if body is None:
            return
        loops = [(m.start(), m.group(4), int(m.group(2)), int(m.group(3))) for m in generate_pattern.finditer(body)]
        for match in instance_pattern.finditer(body):
            child, instance = match.group(1), match.group(2)
            if child not in sources:
                continue
            scopes = [""]
            enclosing = [loop for loop in loops if loop[0] < match.start()]
            if enclosing:
                _, label, first, last = enclosing[-1]
                tail = body[enclosing[-1][0]:match.start()]
                if tail.count("begin") > tail.count("end"):
                    scopes = [f"{label}[{index}]." for index in range(first, last)]
            for scope in scopes:
                path = f"{prefix}{scope}{instance}"
                if child in modules:
                    paths.append(path)
                else:
                    walk(child, path + ".")

    walk(top, "")
    return paths


def is_synchronizer(name):
    return any(name.startswith(prefix + ".") or name.startswith(prefix + "/") for prefix in SYNC_PREFIXES)


def tap_area(library, core_width, core_height):
    taps = [m for m in library.macros.values() if m.kind == "CORE" and m.name.startswith("TAPCELL")]
    site = next(iter(library.sites.values()))
    rows = core_height / site.height
    per_row = core_width / TAP_DISTANCE + 2
    return rows * per_row * (taps[0].area if taps else 0.0)


# -----------------------------------------------------------------------------
# partition derivation
# -----------------------------------------------------------------------------
def partition_shape(figures, library, core_height):
    macros = [library.macros[m.cell] for m in figures["macros"]]
    if len(macros) != 3:
        raise SystemExit(f"floorplan: partition has {len(macros)} macros, the floorplan places three")
    macro = macros[0]
    group_width = 3 * macro.width + 2 * MACRO_CHANNEL + PART_HALO
    group_height = macro.height + PART_HALO

    # channel rows count in full, as the utilization's definition has it
    grown = (figures["cell_area"] + figures["scan_area"]) * (1 + PART_GROWTH)
    free = grown / PART_ROUTED_UTIL
    channel_rows = 2 * (MACRO_CHANNEL - 2 * PART_HALO) * macro.height * CHANNEL_DENSITY
    free_with_taps = free
    core_width = group_width
    for _ in range(4):
        core_area = free_with_taps + group_width * group_height - channel_rows
        core_width = max(core_area / core_height, group_width + MIN_LOGIC_WIDTH)
        free_with_taps = free + tap_area(library, core_width, core_height) / PART_ROUTED_UTIL
    return core_width, {
        "grown_area": grown,
        "free_area": free_with_taps,
        "group_width": group_width,
        "group_height": group_height,
        "channel_rows": channel_rows,
    }


def top_shape(top_figures, library, part_width, part_height, east_area):
    core_height = 2 * part_height + CHANNEL
    grown = (top_figures["cell_area"] + top_figures["scan_area"]) * (1 + TREE_REPAIR_GROWTH)
    free = grown / TOP_ROUTED_UTIL

    srams = [library.macros[m.cell] for m in top_figures["macros"] if m.cell in library.macros
             and m.cell != top_figures["block"]]
    sram_width = max(m.width for m in srams) + TOP_HALO
    sram_area = sum((m.width + TOP_HALO) * (m.height + 2 * TOP_HALO) for m in srams)

    # the east column is fenced, and its 256-bit bus needs room to turn
    east_free = east_area * (1 + TREE_REPAIR_GROWTH) / EAST_ROUTED_UTIL
    east_width = max(snap(east_free / core_height, 0.054, "up"), EAST_MIN_WIDTH)
    channel_area = CHANNEL * core_height * 2 + CHANNEL * 2 * part_width
    column_free = max(free - east_free - channel_area, 0.0)
    column_width = max((column_free + sram_area) / core_height, sram_width + 10.0)
    column_width = snap(column_width, 0.054, "up")

    narrowed = TOP_MARGIN + column_width + CHANNEL + 2 * part_width + CHANNEL + CHANNEL + east_width + TOP_MARGIN
    die_width = narrowed / (1 - EAST_STRIP)
    die_height = core_height + 2 * TOP_MARGIN
    return {
        "grown_area": grown,
        "free_area": free,
        "column_width": column_width,
        "east_width": east_width,
        "narrowed_width": narrowed,
        "die_width": die_width,
        "die_height": die_height,
    }


def clear_of_straps(x, width):
    """True where no edge of a macro at x, or of its halo, lies under or
    beside an M5 supply strap. An M4 supply pin that ends under a strap
    leaves a sliver of overlap that takes no via (PDN-0110), and rails cut
    by the halo under a strap lose their via stacks (PDN-0195)."""
    for edge in (x - PART_HALO, x, x + width, x + width + PART_HALO):
        nearest = round(edge / STRAP_STEP) * STRAP_STEP
        if abs(edge - nearest) < STRAP_HALF + STRAP_CLEARANCE:
            return False
    return True


def partition_core_height(site):
    """Partition core height for two rows in the fixed die, with a channel of
    at most CHANNEL between them."""
    top_core = snap(TOP_DIE[1] - 2 * TOP_MARGIN, site.height, "down")
    part_height = (top_core - CHANNEL) / 2
    return snap(part_height - 2 * PART_MARGIN, site.height * 2, "up")


# -----------------------------------------------------------------------------
# pins
# -----------------------------------------------------------------------------
def group_ports(module, rules):
    """Assigns each port to the first rule whose pattern matches its name."""
    groups = {side: [] for side, _ in rules}
    for port in sorted(module.ports.values(), key=lambda p: p.order):
        for side, pattern in rules:
            if re.fullmatch(pattern, port.name):
                groups[side].append(port)
                break
        else:
            raise SystemExit(f"floorplan: port {port.name} matches no pin side")
    return groups


def spread(bits, start, end, pitch, offset):
    """Even spacing of pins over [start, end], centres on the layer's tracks."""
    if not bits:
        return []
    step = (end - start) / len(bits)
    if step < 2 * pitch:
        raise SystemExit(f"floorplan: {len(bits)} pins do not fit {end - start:.1f} um")
    places = []
    last = None
    for index, bit in enumerate(bits):
        position = on_track(start + step * (index + 0.5), pitch, offset)
        if last is not None and position <= last:
            position = round(last + pitch, 4)
        places.append((bit, position))
        last = position
    return places


def pin_commands(places, side, die_width, die_height, layer):
    lines = []
    for bit, position in places:
        if side == "W":
            x, y, size = PIN_LENGTH / 2, position, (PIN_LENGTH, PIN_WIDTH)
        elif side == "E":
            x, y, size = die_width - PIN_LENGTH / 2, position, (PIN_LENGTH, PIN_WIDTH)
        elif side == "S":
            x, y, size = position, PIN_LENGTH / 2, (PIN_WIDTH, PIN_LENGTH)
        else:
            x, y, size = position, die_height - PIN_LENGTH / 2, (PIN_WIDTH, PIN_LENGTH)
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} "
                     f"-location {{{x:.4f} {y:.4f}}} -pin_size {{{size[0]} {size[1]}}}")
    return lines


def clock_in_middle(bits, clock):
    if clock not in bits:
        return bits
    bits = [bit for bit in bits if bit != clock]
    middle = len(bits) // 2
    return bits[:middle] + [clock] + bits[middle:]


# -----------------------------------------------------------------------------
# partition
# -----------------------------------------------------------------------------
def floorplan_partition(args, library):
    module, _ = load_top_module(args.netlist, args.top)
    figures = cell_figures(module, library)

    top_figures, east_area = top_inputs(args, library)
    site = library.sites[args.site]
    core_height = partition_core_height(site)
    core_width, shape = partition_shape(figures, library, core_height)
    core_width = snap(core_width, site.width * 4, "up")
    die_width = round(core_width + 2 * PART_MARGIN, 4)
    die_height = round(core_height + 2 * PART_MARGIN, 4)

    # macro group at the north-east corner of the core: three macros in a
    # row, each with its pin edge to the logic on its west and a logic
    # channel between neighbours, the last one on the east edge
    instances = sorted(figures["macros"], key=lambda m: m.name)
    master = library.macros[instances[0].cell]
    edge = master.signal_pin_edge()
    if edge not in ("W", "E"):
        raise SystemExit(f"floorplan: {master.name} has its pins on edge {edge}, the floorplan wants W or E")
    facing_west = "R0" if edge == "W" else "MY"
    core_right = PART_MARGIN + core_width
    core_top = PART_MARGIN + core_height
    macro_y = snap(core_top - master.height, site.height, "down")
    placements = []
    x = core_right
    for index, instance in enumerate(reversed(instances)):
        x = snap(x - master.width, site.width, "down")
        while not clear_of_straps(x, master.width):
            x = round(x - site.width, 4)
        faces = "logic" if index == len(instances) - 1 else "channel"
        placements.append((instance.name, x, macro_y, facing_west, faces))
        x -= MACRO_CHANNEL
    placements.reverse()
    channels = []
    for (_, left, *_), (_, right, *_) in zip(placements, placements[1:]):
        channels.append((left + master.width + PART_HALO, macro_y, right - PART_HALO, core_top))

    # pins: west re_/acc_ and controls, east cor_ and scan_out
    groups = group_ports(module, [
        ("E", r"cor_\w+|scan_out"),
        ("W", r"re_\w+|acc_\w+|core_clk|rst_n|scan_en|scan_in"),
    ])
    west_bits = [bit for port in groups["W"] for bit in port.bits()]
    west_bits = clock_in_middle(west_bits, "core_clk")
    east_bits = [bit for port in groups["E"] for bit in port.bits()]
    m4 = library.layers["M4"]
    m4_offset = 0.012
    west = spread(list(reversed(west_bits)), PART_MARGIN + 1.0, core_top - 1.0, m4["pitch"], m4_offset)
    east_top = macro_y - PART_HALO - 1.0
    east = spread(list(reversed(east_bits)), PART_MARGIN + 1.0, east_top, m4["pitch"], m4_offset)

    lines = banner("macros.tcl", "partition macro placement and keep-outs")
    lines += ["", "# ---- macro group ----"]
    for name, x, y, orient, faces in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient}")
    lines += ["", "# ---- channel keep-outs ----",
              "# Each channel keeps room for the pin access and hold buffers of the macro",
              "# that faces it, and its mouth carries all of that macro's wires. The",
              "# global placer keeps out, and legalization and repair may use it."]
    for channel in channels:
        lines.append(soft_blockage(channel))
    write(args.out, "macros.tcl", lines)

    lines = banner("pins.tcl", "partition pin placement by side and order")
    lines += ["", "# ---- west edge ----"] + pin_commands(west, "W", die_width, die_height, "M4")
    lines += ["", "# ---- east edge ----"] + pin_commands(east, "E", die_width, die_height, "M4")
    write(args.out, "pins.tcl", lines)

    write_make(args.out, die_width, die_height, PART_MARGIN, PART_HALO)

    clocks = [port.name for port in module.ports.values() if port.direction == "input" and port.name.endswith("clk")]
    chain_count = len(module.ports["scan_in"].bits())
    chains = [(f"scan_in[{i}]", f"scan_out[{i}]", clocks[0]) for i in range(chain_count)]
    write_scan(args.out, chains, flop_flavour(module))

    free = core_width * core_height - shape["group_width"] * shape["group_height"] + shape["channel_rows"]
    report = {
        "level": "partition",
        "design": args.top,
        "die": [0, 0, die_width, die_height],
        "core": [PART_MARGIN, PART_MARGIN, PART_MARGIN + core_width, PART_MARGIN + core_height],
        "cells": figures["cells"],
        "cell_area_um2": round(figures["cell_area"], 1),
        "flops": figures["flops"],
        "scan_area_um2": round(figures["scan_area"], 1),
        "grown_area_um2": round(shape["grown_area"], 1),
        "free_area_um2": round(free, 1),
        "placement_util_target": round(figures["cell_area"] / free, 3),
        "routed_util_target": PART_ROUTED_UTIL,
        "halo_um": PART_HALO,
        "macros": [{"name": n, "x": x, "y": y, "orient": o, "faces": f,
                    "width": master.width, "height": master.height, "pin_edge": edge}
                   for n, x, y, o, f in placements],
        "keepouts": [{"kind": "soft", "box": list(channel)} for channel in channels],
        "pins": {"W": [b for b, _ in west], "E": [b for b, _ in east]},
        "pin_layers": {"W": "M4", "E": "M4"},
        "routing_layers": list(PART_LAYERS),
        "scan_chains": [list(chain) for chain in chains],
        "scan_fanout": SCAN_FANOUT,
        "sync_prefixes": list(SYNC_PREFIXES),
        "top_estimate": top_figures and {
            "cell_area_um2": round(top_figures["cell_area"], 1),
            "scan_area_um2": round(top_figures["scan_area"], 1),
        },
    }
    write_json(args.out, report)
    print(summary(report))


# -----------------------------------------------------------------------------
# top
# -----------------------------------------------------------------------------
def top_inputs(args, library):
    if not args.top_netlist:
        raise SystemExit("floorplan: the outline needs the top's netlist (--top-netlist)")
    module, _ = load_top_module(args.top_netlist, args.top_name)
    figures = cell_figures(module, library, blocks=(args.block,))
    east_area = east_column_area(module, library, args)
    return figures, east_area


def east_column_area(module, library, args):
    """Area of the output collect and skid unit, found by its module in the RTL."""
    prefixes = find_instances(args.rtl, args.top_name, (args.east_module,))
    area = 0.0
    for instance in module.instances:
        if any(instance.name.startswith(prefix + ".") for prefix in prefixes):
            master = library.macros.get(instance.cell)
            if master is not None and master.kind != "BLOCK":
                area += master.area
    if area == 0.0:
        outputs = sum(len(p.bits()) for p in module.ports.values() if p.name.startswith("out_"))
        flop = library.macros["DFFHQNx1_ASAP7_75t_R"]
        area = outputs * 3 * flop.area
    return area


def floorplan_top(args, library):
    module, _ = load_top_module(args.netlist, args.top)
    part_lef = library.macros.get(args.block)
    if part_lef is None:
        raise SystemExit(f"floorplan: no abstract LEF for {args.block}")
    figures = cell_figures(module, library, blocks=(args.block,))
    east_area = east_column_area(module, library, args)
    site = library.sites[args.site]

    shape = top_shape(figures, library, part_lef.width, part_lef.height, east_area)

    # partitions: two rows of two, the south row mirrored about x; each row
    # sits flush with the core, so the channel between them is the rest
    blocks = sorted((m for m in figures["macros"] if m.cell == args.block), key=lambda m: m.name)
    if len(blocks) != 4:
        raise SystemExit(f"floorplan: the top has {len(blocks)} partitions, the floorplan places four")
    die_width, die_height = TOP_DIE
    core_height = snap(die_height - 2 * TOP_MARGIN, site.height, "down")
    if 2 * part_lef.height + PLACE_SLACK > core_height:
        raise SystemExit(f"floorplan: two partitions of {part_lef.height} um do not fit the core's {core_height} um")
    core_bottom = TOP_MARGIN
    core_top = round(TOP_MARGIN + core_height, 4)
    core = (TOP_MARGIN, core_bottom, snap(die_width - TOP_MARGIN, site.width, "down"), core_top)
    narrowed_edge = snap(die_width * (1 - EAST_STRIP), site.width, "down")

    # the narrowed die must still hold a channel and the east column east of
    # the partitions, so they are anchored there and the west column takes
    # the rest of the width
    partition_limit = narrowed_edge - TOP_MARGIN - shape["east_width"] - CHANNEL - PLACE_SLACK
    east_x = snap(partition_limit - part_lef.width, site.width, "down")
    west_x = snap(east_x - CHANNEL - part_lef.width, site.width, "up")
    column_right = snap(west_x - CHANNEL, site.width, "up")
    if column_right - TOP_MARGIN < shape["column_width"] - 1e-6:
        raise SystemExit(f"floorplan: the west column is {column_right - TOP_MARGIN:.2f} um wide, "
                         f"its cells and SRAMs need {shape['column_width']:.2f} um")
    south_y = core_bottom
    north_y = snap(core_top - part_lef.height - PLACE_SLACK, 0.048, "down")
    slots = [(west_x, north_y, "R0", "NW"), (east_x, north_y, "R0", "NE"),
             (west_x, south_y, "MX", "SW"), (east_x, south_y, "MX", "SE")]
    partitions = [(block.name, *slot) for block, slot in zip(blocks, slots)]
    partition_east = east_x + part_lef.width

    # SRAMs: stacked on the west edge from the north corner, pins facing the column
    srams = sorted((m for m in figures["macros"] if m.cell != args.block), key=lambda m: m.name)
    sram_places = []
    y = core[3]
    for instance in srams:
        master = library.macros[instance.cell]
        edge = master.signal_pin_edge()
        orient = "MY" if edge == "W" else "R0"
        y = snap(y - master.height, site.height, "down")
        sram_places.append((instance.name, core[0], y, orient, master.width, master.height, edge))
        y -= 2 * TOP_HALO + 2 * site.height
    sram_bottom = y

    # east column and strip
    east_column = (core[2] - shape["east_width"], core[1], core[2], core[3])
    strip_keepout = (snap(partition_east + CHANNEL, site.width, "up"), core[1], east_column[0], core[3])
    if strip_keepout[0] > narrowed_edge - shape["east_width"] - TOP_MARGIN + 1e-6:
        raise SystemExit("floorplan: partitions reach into the strip that the narrowed die cedes")

    # pins
    groups = group_ports(module, [
        ("W", r"in_\w+"),
        ("E", r"out_\w+"),
        ("N", r"rpt_\w+|strb_\w+|\w*clk|rst_\w+"),
        ("S", r"scan_\w+"),
    ])
    m4 = library.layers["M4"]
    m5 = library.layers["M5"]
    west_bits = [bit for port in groups["W"] for bit in port.bits()]
    west = spread(list(reversed(west_bits)), core[1] + 2.0, sram_bottom - 2.0, m4["pitch"], 0.012)
    east_bits = [bit for port in groups["E"] for bit in port.bits()]
    east = spread(list(reversed(east_bits)), core[1] + 2.0, core[3] - 2.0, m4["pitch"], 0.012)

    north_bits = [bit for port in groups["N"] if port.name.startswith("rpt_") for bit in port.bits()]
    north_bits += [bit for port in groups["N"] if not port.name.startswith("rpt_") for bit in port.bits()]
    # the report and the clocks' roots are made in the west column, so the
    # north pins stand above the column and its channel
    north = spread(north_bits, core[0] + 2.0, west_x - 2.0, m5["pitch"], 0.012)

    south = south_pins(groups["S"], partitions, part_lef, column_right, m5)

    lines = banner("macros.tcl", "top partition and SRAM placement, keep-outs")
    lines += ["", "# ---- partitions ----"]
    for name, x, y, orient, where in partitions:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient}")
    lines += ["", "# ---- SRAMs ----"]
    for name, x, y, orient, *_ in sram_places:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient}")
    lines += ["", "# ---- east strip ----",
              "# The strip that the narrowed revision cedes stays empty, so that only the",
              "# east column and the east pins move between the revisions. Its rows go,",
              "# since a blockage over rows leaves their taps illegal."]
    lines += cut_rows(strip_keepout)
    east_prefixes = find_instances(args.rtl, args.top_name, (args.east_module,))
    lines += ["", "# ---- east column ----",
              "# The output collect and skid registers are fenced to the east edge, where",
              "# the narrowed revision finds them next to its own edge."]
    lines += fence("east_column", east_column, east_prefixes)
    write(args.out, "macros.tcl", lines)

    lines = banner("pins.tcl", "top pin placement by side and order")
    lines += ["", "# ---- west edge ----"] + pin_commands(west, "W", die_width, die_height, "M4")
    lines += ["", "# ---- east edge ----"] + pin_commands(east, "E", die_width, die_height, "M4")
    lines += ["", "# ---- north edge ----"] + pin_commands(north, "N", die_width, die_height, "M5")
    lines += ["", "# ---- south edge ----"] + pin_commands(south, "S", die_width, die_height, "M5")
    write(args.out, "pins.tcl", lines)

    write_make(args.out, die_width, die_height, TOP_MARGIN, TOP_HALO, core=core)

    first_own = 4 * len(partitions)
    chains = [(f"scan_in[{first_own + i}]", f"scan_out[{first_own + i}]", clock)
              for i, clock in enumerate(TOP_CHAIN_CLOCKS)]
    if first_own + len(chains) != len(module.ports["scan_in"].bits()):
        raise SystemExit("floorplan: scan_in width does not match the partition and top chains")
    write_scan(args.out, chains, flop_flavour(module))

    free = (core[2] - core[0]) * (core[3] - core[1]) \
        - 4 * (part_lef.width + 2 * TOP_HALO) * (part_lef.height + 2 * TOP_HALO) \
        - sum((w + TOP_HALO) * (h + 2 * TOP_HALO) for *_, w, h, _ in sram_places) \
        - (strip_keepout[2] - strip_keepout[0]) * (strip_keepout[3] - strip_keepout[1])
    report = {
        "level": "top",
        "design": args.top,
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "cells": figures["cells"],
        "cell_area_um2": round(figures["cell_area"], 1),
        "flops": figures["flops"],
        "scan_area_um2": round(figures["scan_area"], 1),
        "grown_area_um2": round(shape["grown_area"], 1),
        "free_area_um2": round(free, 1),
        "placement_util_target": round(figures["cell_area"] / free, 3),
        "routed_util_target": TOP_ROUTED_UTIL,
        "halo_um": TOP_HALO,
        "partition": {"cell": args.block, "width": part_lef.width, "height": part_lef.height},
        "partitions": [{"name": n, "x": x, "y": y, "orient": o, "slot": s} for n, x, y, o, s in partitions],
        "macros": [{"name": n, "x": x, "y": y, "orient": o, "faces": "logic", "width": w, "height": h,
                    "pin_edge": e} for n, x, y, o, w, h, e in sram_places],
        "channel_um": CHANNEL,
        "column_width_um": round(column_right - TOP_MARGIN, 4),
        "east_column": list(east_column),
        "east_prefixes": find_instances(args.rtl, args.top_name, (args.east_module,)),
        "narrowed_edge_um": narrowed_edge,
        "keepouts": [{"kind": "no_rows", "box": list(strip_keepout)}],
        "pins": {"W": [b for b, _ in west], "E": [b for b, _ in east],
                 "N": [b for b, _ in north], "S": [b for b, _ in south]},
        "pin_layers": {"W": "M4", "E": "M4", "N": "M5", "S": "M5"},
        "routing_layers": list(TOP_LAYERS),
        "scan_chains": [list(chain) for chain in chains],
        "scan_fanout": SCAN_FANOUT,
        "sync_prefixes": list(SYNC_PREFIXES),
    }
    write_json(args.out, report)
    print(summary(report))


def south_pins(ports, partitions, part_lef, column_right, m5):
    """Scan pins beside the partition or column that each chain serves."""
    bits = {bit: port for port in ports for bit in port.bits()}
    scan_in = [b for b in bits if b.startswith("scan_in[")]
    scan_out = [b for b in bits if b.startswith("scan_out[")]
    chains = len(scan_in)
    per_part = 4
    own = chains - per_part * len(partitions)
    by_column = {}
    for index, (name, x, y, orient, slot) in enumerate(partitions):
        by_column.setdefault(x, []).append(index)

    places = []
    for x, members in sorted(by_column.items()):
        inputs = [f"scan_in[{per_part * p + c}]" for p in members for c in range(per_part)]
        outputs = [f"scan_out[{per_part * p + c}]" for p in members for c in range(per_part)]
        places += spread(inputs, x + 2.0, x + part_lef.width * 0.3, m5["pitch"], 0.012)
        places += spread(outputs, x + part_lef.width * 0.7, x + part_lef.width - 2.0, m5["pitch"], 0.012)
    first_own = per_part * len(partitions)
    own_bits = ["scan_en"] + [f"scan_in[{first_own + c}]" for c in range(own)] \
        + [f"scan_out[{first_own + c}]" for c in range(own)]
    places += spread(own_bits, 4.0, column_right - 4.0, m5["pitch"], 0.012)
    placed = {bit for bit, _ in places}
    missing = set(bits) - placed
    if missing:
        raise SystemExit(f"floorplan: south pins without a place: {sorted(missing)}")
    return sorted(places, key=lambda place: place[1])


# -----------------------------------------------------------------------------
# output
# -----------------------------------------------------------------------------
def banner(name, description):
    rule = "# " + "-" * 77
    return [rule, f"# {name}: {description}", "# Generated by flow/floorplan/floorplan.py; do not edit.", rule]


def soft_blockage(box):
    x1, y1, x2, y2 = box
    return (f"set keepout [odb::dbBlockage_create [ord::get_db_block] "
            f"[ord::microns_to_dbu {x1:.3f}] [ord::microns_to_dbu {y1:.3f}] "
            f"[ord::microns_to_dbu {x2:.3f}] [ord::microns_to_dbu {y2:.3f}]]\n"
            f"$keepout setSoft")


def cut_rows(box):
    x1, y1, x2, y2 = box
    return [
        f"set strip_low  [ord::microns_to_dbu {x1:.3f}]",
        f"set strip_high [ord::microns_to_dbu {x2:.3f}]",
        "set block [ord::get_db_block]",
        "foreach row [$block getRows] {",
        "    set box [$row getBBox]",
        "    if {[$box xMax] <= $strip_low || [$box xMin] >= $strip_high} {",
        "        continue",
        "    }",
        "    set site [$row getSite]",
        "    set width [$site getWidth]",
        "    lassign [$row getOrigin] x y",
        "    set name [$row getName]",
        "    set orient [$row getOrient]",
        "    set count [$row getSiteCount]",
        "    odb::dbRow_destroy $row",
        "    set west [expr {($strip_low - $x) / $width}]",
        "    if {$west > 0} {",
        "        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $width",
        "    }",
        "    set east_x [expr {$x + (($strip_high - $x + $width - 1) / $width) * $width}]",
        "    set east [expr {$count - ($east_x - $x) / $width}]",
        "    if {$east > 0} {",
        "        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $width",
        "    }",
        "}",
    ]


def fence(name, box, prefixes):
    x1, y1, x2, y2 = box
    patterns = " ".join(f"{{{prefix}.*}}" for prefix in prefixes)
    return [
        f"set region [odb::dbRegion_create [ord::get_db_block] {name}]",
        "$region setRegionType INCLUSIVE",
        f"odb::dbBox_create $region [ord::microns_to_dbu {x1:.3f}] [ord::microns_to_dbu {y1:.3f}] "
        f"[ord::microns_to_dbu {x2:.3f}] [ord::microns_to_dbu {y2:.3f}]",
        f"set members 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"    foreach pattern {{{patterns}}} {{",
        "        if {[string match $pattern [$inst getName]]} {",
        "            $region addInst $inst",
        "            incr members",
        "            break",
        "        }",
        "    }",
        "}",
        "if {$members == 0} {",
        f"    error \"macros.tcl: no instance of {' '.join(prefixes)} for the {name} fence\"",
        "}",
        f"puts \"fence {name}: $members cells\"",
    ]


def write(folder, name, lines):
    """Writes only a changed file, so that the flow redoes only what follows it."""
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, name)
    text = "\n".join(lines) + "\n"
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def write_make(folder, die_width, die_height, margin, halo, core=None):
    if core is None:
        core = (margin, margin, die_width - margin, die_height - margin)
    lines = [
        "# " + "-" * 77,
        "# floorplan.mk: outline and keep-out settings",
        "# Generated by flow/floorplan/floorplan.py; do not edit.",
        "# " + "-" * 77,
        f"export DIE_AREA          = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA         = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}",
        f"export MACRO_ROWS_HALO_X = {halo}",
        f"export MACRO_ROWS_HALO_Y = {halo}",
        f"export MACRO_PLACE_HALO  = {halo} {halo}",
    ]
    write(folder, "floorplan.mk", lines)


def write_scan(folder, chains, flavour):
    lines = banner("scan.tcl", "scan chain and synchronizer settings")
    lines += ["", "# ---- synchronizer flops, left off the chains ----",
              "set ::scan_sync_prefixes {"]
    lines += [f"    {{{prefix}}}" for prefix in SYNC_PREFIXES]
    lines += ["}", "", "# ---- chains: input, output, clock ----", "set ::scan_chains {"]
    lines += [f"    {{{{{a}}} {{{b}}} {c}}}" for a, b, c in chains]
    lines += ["}", "",
              "# ---- enable tree and stitch order ----",
              "set ::scan_enable_port   scan_en",
              f"set ::scan_tree_buffer   BUFx4_ASAP7_75t_{flavour}",
              f"set ::scan_fanout        {SCAN_FANOUT}",
              f"set ::scan_stripe_um     {SCAN_STRIPE}"]
    write(folder, "scan.tcl", lines)


def flop_flavour(module):
    for instance in module.instances:
        match = re.match(r"^DFFHQNx\d_ASAP7_75t_(\w+)$", instance.cell)
        if match:
            return match.group(1)
    return "R"


def write_json(folder, report):
    write(folder, "floorplan.json", json.dumps(report, indent=1).splitlines())


def summary(report):
    die = report["die"]
    core = report["core"]
    return (f"{report['level']}: die {die[2]:.2f} x {die[3]:.2f} um (aspect {die[2] / die[3]:.2f}), "
            f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {report['cells']} cells, "
            f"{report['cell_area_um2']} um2, {report['flops']} scan flops (+{report['scan_area_um2']} um2), "
            f"free {report['free_area_um2']} um2, first placement {100 * report['placement_util_target']:.1f} %")


# -----------------------------------------------------------------------------
# command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan of tfo_part or tfo_top from the synthesized netlists.")
    parser.add_argument("level", choices=("partition", "top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module of this level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", required=True, help="RTL folder, for the hierarchy")
    parser.add_argument("--top-netlist", help="the top's netlist, for the joint outline")
    parser.add_argument("--top-name", default="tfo_top")
    parser.add_argument("--block", default="tfo_part", help="partition module at the top")
    parser.add_argument("--east-module", default="tfo_out_merge")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = load_library(args.lef)
    SYNC_PREFIXES.extend(find_instances(args.rtl, args.top, SYNC_MODULES))
    if args.level == "partition":
        floorplan_partition(args, library)
    else:
        floorplan_top(args, library)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
#------------------------------------------------------------------------------
# clock_baseline.py
# Summary of a revision's core_clk structure and power
#------------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
INTERFACES = ("west_input", "north_report", "east_output")
NUMBER = r"-?[\d.]+"

SESSION_LINES = {
    "group": re.compile(rf"^group (\S+) +registers +(\d+) min +({NUMBER}) mean +({NUMBER}) max +({NUMBER})$"),
    "where": re.compile(r"^where (\S+) +(\S+) +registers +(\d+)$"),
    "gate": re.compile(rf"^gate (\S+) +(\S+) +cell (\S+) +clock_in +({NUMBER}) clock_out +({NUMBER})$"),
    "pin": re.compile(rf"^pin +(\S+) +arrival +({NUMBER}) slew_min +({NUMBER}) slew_max +({NUMBER})$"),
    "tree": re.compile(r"^tree (\S+) +buffers +(\d+) inverters +(\d+) gates +(\d+) registers +(\d+) "
                       r"macro_pins +(\d+) other_pins +(\d+) levels_min +(\d+) levels_max +(\d+) "
                       r"flat_min +(\d+) flat_max +(\d+)$"),
}
HOLD_CELLS = re.compile(r"^hold_classes: cells (.+)$")
HOLD_CLASS = re.compile(r"^hold_classes: (\w+) (\w+) (\w+) +buffers +(\d+) endpoints +(\d+) worst (untimed|-?[\d.]+ ps), "
                        r"(\d+) under 10 ps$")
HOLD_WORST = re.compile(r"^hold_classes: (\w+) (\w+) worst hold slack (-?[\d.]+) ps$")
HOLD_CLASSES = ("scan_link", "input_port", "sram_pin", "partition_pin", "from_partition", "from_sram",
                "channel_repeater", "output_port", "other")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
TREE_NAME = re.compile(r"(^|/)(clkbuf|clkload|sram_clkbuf)")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return path


#==============================================================================
# Flat sessions
#==============================================================================

def read_session(path):
    found = {"group": {}, "where": {}, "gate": {}, "pin": {}, "tree": {}}
    with open(need(path), encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            kind = line.split(" ", 1)[0]
            pattern = SESSION_LINES.get(kind)
            match = pattern.match(line) if pattern else None
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            fields = match.groups()
            if kind == "group":
                found["group"][fields[0]] = {"registers": int(fields[1]), "min": float(fields[2]),
                                             "mean": float(fields[3]), "max": float(fields[4])}
            elif kind == "where":
                found["where"][(fields[0], fields[1])] = int(fields[2])
            elif kind == "gate":
                found["gate"][fields[0]] = {"name": fields[1], "cell": fields[2],
                                            "clock_in": float(fields[3]), "clock_out": float(fields[4])}
            elif kind == "pin":
                found["pin"][fields[0]] = {"arrival": float(fields[1]), "slew_min": float(fields[2]),
                                           "slew_max": float(fields[3])}
            else:
                names = ("buffers", "inverters", "gates", "registers", "macro_pins", "other_pins",
                         "levels_min", "levels_max", "flat_min", "flat_max")
                found["tree"][fields[0]] = dict(zip(names, map(int, fields[1:])))

    partitions = sorted(found["pin"])
    if not partitions:
        raise InputError(f"{path}: no partition pin")
    expected = ["top", "partitions", *partitions, *INTERFACES]
    for group in expected:
        if group not in found["group"]:
            raise InputError(f"{path}: no arrival group {group}")
        if found["group"][group]["registers"] == 0:
            raise InputError(f"{path}: no register in group {group}")
    for level in ["top", *partitions]:
        if level not in found["tree"]:
            raise InputError(f"{path}: no tree line of {level}")
    if sorted(found["gate"]) != partitions:
        raise InputError(f"{path}: gates found for {sorted(found['gate'])}, pins for {partitions}")
    found["partitions"] = partitions
    return found


#==============================================================================
# Partition timing model
#==============================================================================

def liberty_block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise InputError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_clock_tree_paths(path, pin):
    with open(need(path), encoding="utf-8", errors="replace") as source:
        text = source.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise InputError(f"{path}: no time_unit")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text)
    if not start:
        raise InputError(f"{path}: no pin {pin}")
    try:
        body = liberty_block(text, start.start())
    except InputError as error:
        raise InputError(f"{path}: pin {pin}: {error}") from None

    paths = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        block = liberty_block(body, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", block)
        if not table:
            raise InputError(f"{path}: {kind.group(1)} of {pin} has no cell_rise table")
        template = re.search(rf"lu_table_template\s*\(\s*{table.group(1)}\s*\)\s*\{{[^}}]*index_1\s*\(\s*\"([^\"]+)\"",
                             text)
        if not template:
            raise InputError(f"{path}: no index of template {table.group(1)}")
        index = [value * scale for value in numbers(template.group(1))]
        values = [value * scale for value in numbers(table.group(2))]
        if len(index) != len(values) or len(index) < 2:
            raise InputError(f"{path}: {kind.group(1)} of {pin}: {len(values)} values on {len(index)} slews")
        paths[kind.group(1)] = (index, values)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in paths:
            raise InputError(f"{path}: pin {pin} has no {kind}")
    return paths


def at_slew(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if slew <= index[position]:
            share = (slew - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + share * (values[position] - values[position - 1])
    raise InputError(f"slew {slew:.1f} ps lies past the model's last index {index[-1]:.1f} ps")


#==============================================================================
# Hold buffers by class
#==============================================================================

def read_hold(path):
    cells = None
    classes = {}
    worst = None
    with open(need(path), encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if match := HOLD_CELLS.match(line):
                cells = {}
                for item in match.group(1).split(", "):
                    kind, _, count = item.rpartition(" ")
                    if not kind or not count.isdigit():
                        raise InputError(f"{path}:{number}: cannot read '{item}'")
                    cells[kind] = int(count)
            elif match := HOLD_CLASS.match(line):
                classes[match.group(3)] = {"buffers": int(match.group(4)), "endpoints": int(match.group(5)),
                                           "worst": match.group(6)}
            elif match := HOLD_WORST.match(line):
                worst = float(match.group(3))
            else:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
    if cells is None:
        raise InputError(f"{path}: no line of cells by kind")
    missing = [name for name in HOLD_CLASSES if name not in classes]
    if missing:
        raise InputError(f"{path}: no line for class {', '.join(missing)}")
    if worst is None:
        raise InputError(f"{path}: no worst hold slack")
    return {"cells": cells, "classes": classes, "worst": worst}


#==============================================================================
# Power runs
#==============================================================================

def read_power(folder):
    report_path = need(os.path.join(folder, "report.json"))
    with open(report_path, encoding="utf-8") as source:
        try:
            figures = json.load(source).get("figures", {})
        except ValueError as error:
            raise InputError(f"{report_path}: {error}") from None
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{report_path}: no figure {name}")

    table_path = need(os.path.join(folder, "power", "instances.tsv"))
    sums = {"cells": 0.0, "tree": 0.0, "gates": 0.0, "register_internal": 0.0, "registers": 0.0}
    with open(table_path, encoding="utf-8") as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "internal_w" not in header or "total_w" not in header:
            raise InputError(f"{table_path}: unexpected header")
        internal_column, total_column = header.index("internal_w"), header.index("total_w")
        for number, line in enumerate(source, 2):
            row = line.rstrip("\n").split("\t")
            try:
                internal, total = float(row[internal_column]), float(row[total_column])
            except (IndexError, ValueError):
                raise InputError(f"{table_path}:{number}: cannot read '{line.strip()}'") from None
            name, cell = row[0], row[1]
            if not STANDARD_CELL.search(cell):
                continue
            sums["cells"] += total
            if cell.startswith("ICG"):
                sums["gates"] += total
            elif TREE_NAME.search(name):
                sums["tree"] += total
            elif REGISTER_CELL.match(cell):
                sums["register_internal"] += internal
                sums["registers"] += 1
    if sums["cells"] <= 0:
        raise InputError(f"{table_path}: no standard-cell power")
    if sums["registers"] == 0:
        raise InputError(f"{table_path}: no register")

    milliwatts = {name: 1e3 * value for name, value in sums.items() if name != "registers"}
    milliwatts["standard"] = figures["power_mw"] - figures["macro_power_mw"]
    milliwatts["reported_clock"] = figures["clock_power_mw"]
    if abs(milliwatts["standard"] - milliwatts["cells"]) > 0.005 * milliwatts["standard"] + 1e-4:
        raise InputError(f"{folder}: standard cells sum to {milliwatts['cells']:.4f} mW in instances.tsv, "
                         f"but power less macros is {milliwatts['standard']:.4f} mW in report.json")
    return milliwatts


#==============================================================================
# Summary
#==============================================================================

def arrival_rows(sessions, partitions):
    names = {"top": "top registers", "partitions": "partition registers, all",
             "west_input": "west input port registers", "north_report": "north report port registers",
             "east_output": "east output port registers"}
    rows = []
    for group in ["top", *partitions, "partitions", *INTERFACES]:
        label = names.get(group, f"partition registers, {group}")
        cells = [f"{sessions['slow']['group'][group]['registers']:>6}"]
        for corner in CORNERS:
            figure = sessions[corner]["group"][group]
            cells.append(f"{figure['min']:7.1f} {figure['mean']:7.1f} {figure['max']:7.1f}")
        rows.append(f"  {label:<36} {'   '.join(cells)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True, help="name of the top revision")
    parser.add_argument("--session", action="append", required=True, metavar="CORNER=FILE",
                        help="flat session table, once for slow and once for fast")
    parser.add_argument("--views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--part", default="tfo_part")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--hold", required=True, help="folder of the hold-class reports")
    parser.add_argument("--power", required=True, help="folder of the load and idle power runs")
    parser.add_argument("--out", required=True, help="summary file")
    args = parser.parse_args()

    try:
        given = dict(argument.split("=", 1) for argument in args.session if "=" in argument)
        if sorted(given) != sorted(CORNERS):
            raise InputError(f"sessions given for {sorted(given)}, not slow and fast")
        sessions = {corner: read_session(given[corner]) for corner in CORNERS}
        partitions = sessions["slow"]["partitions"]
        if sessions["fast"]["partitions"] != partitions:
            raise InputError("the slow and fast sessions list different partitions")
        if sessions["fast"]["tree"] != sessions["slow"]["tree"]:
            raise InputError("the slow and fast sessions walked different clock trees")
        copies = len(partitions)

        models = {corner: read_clock_tree_paths(os.path.join(args.views, f"{args.part}_{corner}.lib"), args.clock)
                  for corner in ("slow", "typical", "fast")}
        hold = {corner: read_hold(os.path.join(args.hold, f"func_{corner}.txt")) for corner in CORNERS}
        power = {}
        for level in (args.revision, args.part):
            for window in ("load", "idle"):
                power[(level, window)] = read_power(os.path.join(args.power, f"{level}.{window}"))

        # model figures at the lowest slew and at the slew seen at the pin
        model_rows = []
        for corner in ("slow", "typical", "fast"):
            paths = models[corner]
            lowest = [paths[kind][1][0] for kind in ("min_clock_tree_path", "max_clock_tree_path")]
            row = (f"  {CORNER_NAMES[corner]:<4} {paths['min_clock_tree_path'][0][0]:7.1f} "
                   f"{lowest[0]:7.1f} {lowest[1]:7.1f} {lowest[1] - lowest[0]:7.1f}")
            if corner in sessions:
                slews = [sessions[corner]["pin"][name]["slew_max"] for name in partitions]
                slew = sum(slews) / len(slews)
                seen = [at_slew(paths[kind], slew) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
                row += f"   {slew:7.1f} {seen[0]:7.1f} {seen[1]:7.1f} {seen[1] - seen[0]:7.1f}"
            else:
                row += "   no flat session at this corner"
            model_rows.append(row)
    except (InputError, OSError, KeyError) as error:
        print(f"clock_baseline: FAIL: {error}")
        sys.exit(1)

    lines = [f"clock_baseline: {args.revision}, {args.clock}", ""]

    # arrivals
    lines += ["Register arrivals (ps, midway between early and late arrival)",
              f"  {'group':<36} {'count':>6}   {'SS min    mean     max':>23}   {'FF min    mean     max':>23}"]
    lines += arrival_rows(sessions, partitions)
    for interface in INTERFACES:
        where = sorted((level, count) for (name, level), count in sessions["slow"]["where"].items() if name == interface)
        lines.append(f"  {interface} registers lie in: {', '.join(f'{level} {count}' for level, count in where)}")

    lines += ["", "Partition clock gates and pins (ps)",
              f"  {'partition':<10} {'gate':<24} {'SS gate':>8} {'SS pin':>8} {'SS slew':>8}"
              f" {'FF gate':>8} {'FF pin':>8} {'FF slew':>8}"]
    for name in partitions:
        cells = []
        for corner in CORNERS:
            gate, pin = sessions[corner]["gate"][name], sessions[corner]["pin"][name]
            cells.append(f"{gate['clock_in']:8.1f} {pin['arrival']:8.1f} {pin['slew_max']:8.1f}")
        lines.append(f"  {name:<10} {sessions['slow']['gate'][name]['name']:<24} {' '.join(cells)}")
    for corner in CORNERS:
        own = [sessions[corner]["group"][name]["mean"] - sessions[corner]["pin"][name]["arrival"] for name in partitions]
        lines.append(f"  {CORNER_NAMES[corner]}: partition mean register arrival less pin arrival, flat: "
                     f"{min(own):.1f} to {max(own):.1f} ps")

    lines += ["", f"Partition timing model, {args.clock} clock tree paths (ps, rising clock)",
              f"  {'view':<4} {'slew':>7} {'min':>7} {'max':>7} {'spread':>7}   "
              f"{'slew':>7} {'min':>7} {'max':>7} {'spread':>7}",
              "       at the lowest slew index               at the slew seen at the pin (mean of the copies)"]
    lines += model_rows

    # tree
    tree = sessions["slow"]["tree"]
    lines += ["", "Clock tree cells and levels (levels: cells from the source to a register)",
              f"  {'level':<10} {'buffers':>8} {'inverters':>9} {'gates':>6} {'cells':>6} {'registers':>9} "
              f"{'macros':>6} {'levels':>7} {'from port':>9}"]
    for level in ["top", *partitions]:
        figure = tree[level]
        cells = figure["buffers"] + figure["inverters"] + figure["gates"]
        lines.append(f"  {level:<10} {figure['buffers']:8} {figure['inverters']:9} {figure['gates']:6} {cells:6} "
                     f"{figure['registers']:9} {figure['macro_pins']:6} "
                     f"{figure['levels_min']:>3}-{figure['levels_max']:<3} {figure['flat_min']:>4}-{figure['flat_max']:<4}")

    # hold buffers and cells
    lines += ["", "Top hold buffers by class, func mode, with the partitions' timing models",
              f"  {'class':<18} {'FF buffers':>10} {'FF worst':>10} {'SS buffers':>10}"]
    for name in HOLD_CLASSES:
        fast, slow = hold["fast"]["classes"][name], hold["slow"]["classes"][name]
        lines.append(f"  {name:<18} {fast['buffers']:10} {fast['worst']:>10} {slow['buffers']:10}")
    lines.append(f"  {'all':<18} {sum(c['buffers'] for c in hold['fast']['classes'].values()):10} "
                 f"{hold['fast']['worst']:7.1f} ps {sum(c['buffers'] for c in hold['slow']['classes'].values()):10}")
    cells = hold["fast"]["cells"]
    lines += ["", "Top cells by kind (routed)",
              "  " + ", ".join(f"{kind} {count}" for kind, count in cells.items())
              + f", all but physical {sum(count for kind, count in cells.items() if kind != 'physical')}"]

    # power
    lines += ["", "Standard-cell power (mW, TT, sign-off power runs; the partition counts once per copy)",
              f"  {'level':<16} {'window':<6} {'cells':>8} {'tree':>7} {'gates':>7} {'clock':>7} {'share':>6} "
              f"{'reg int':>8} {'share':>6}"]
    def power_row(label, window, figure):
        clock = figure["tree"] + figure["gates"]
        return (f"  {label:<16} {window:<6} {figure['standard']:8.3f} {figure['tree']:7.3f} "
                f"{figure['gates']:7.3f} {clock:7.3f} {100 * clock / figure['standard']:5.1f}% "
                f"{figure['register_internal']:8.3f} "
                f"{100 * (clock + figure['register_internal']) / figure['standard']:5.1f}%")

    totals = {}
    for window in ("load", "idle"):
        top, part = power[(args.revision, window)], power[(args.part, window)]
        copied = {name: value * copies for name, value in part.items()}
        totals[window] = {name: top[name] + copied[name] for name in top}
        lines.append(power_row(args.revision, window, top))
        lines.append(power_row(args.part, window, part))
        lines.append(power_row(f"{args.part} x{copies}", window, copied))
        lines.append(power_row("all", window, totals[window]))
    lines.append(f"  idle against full load, all levels: {100 * totals['idle']['standard'] / totals['load']['standard']:.2f}%")
    for level in (args.revision, args.part):
        figure = power[(level, "load")]
        lines.append(f"  {level}: clock group of the power run {figure['reported_clock']:.3f} mW at full load, "
                     f"tree and gates by name and cell {figure['tree'] + figure['gates']:.3f} mW")
    lines += ["  clock: tree buffers and gates, tim_clk's few buffers included. First share: clock over cells.",
              "  reg int: internal power of every register, which holds the clock pin's energy and the",
              "  data-driven internal energy together. Second share: clock and reg int over cells."]

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as target:
        target.write(text)
    print(text, end="")

    slow = sessions["slow"]["group"]
    print(f"clock_baseline: DONE {args.revision}: SS mean arrival top {slow['top']['mean']:.1f} ps, "
          f"partitions {slow['partitions']['mean']:.1f} ps, latest {max(g['max'] for g in slow.values()):.1f} ps; "
          f"top hold buffers {sum(c['buffers'] for c in hold['fast']['classes'].values())} "
          f"({os.path.abspath(args.out)})")


if __name__ == "__main__":
    main()

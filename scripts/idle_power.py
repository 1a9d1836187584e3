#!/usr/bin/env python3
#------------------------------------------------------------------------------
# idle_power.py
# Idle standard-cell power against full load
#------------------------------------------------------------------------------
import argparse
import fnmatch
import json
import os
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
WINDOW_NOTE = re.compile(r"activity is counted from ([-+\d.eE]+) to ([-+\d.eE]+) ns")
FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+([-+\d.eE]+)\s*$", re.M)
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


class InputError(Exception):
    pass


def close(measured, expected):
    return abs(measured - expected) <= 1.0 + 1e-5 * abs(expected)


#==============================================================================
# One sign-off power run
#==============================================================================

# A folder given as DIR*N counts N times, for a hardened partition whose run
# measured one of its N copies.
def read_run(argument, window, typical_only):
    folder, _, copies = argument.partition("*")
    try:
        copies = int(copies) if copies else 1
    except ValueError:
        raise InputError(f"{argument}: the copy count after * is not a whole number") from None
    paths = {name: os.path.join(folder, name) for name in
             ("report.json", "power/instances.tsv", "activity/run.log")}
    for path in paths.values():
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")

    # the power check and its window
    with open(paths["report.json"], encoding="utf-8") as source:
        try:
            report = json.load(source)
        except ValueError as error:
            raise InputError(f"{paths['report.json']}: {error}") from None
    power = report.get("checks", {}).get("power")
    if not power:
        raise InputError(f"{paths['report.json']}: no power check")
    if power.get("status") not in ("pass", "open"):
        raise InputError(f"{paths['report.json']}: the power check is {power.get('status')}")
    notes = [match for note in power.get("notes", []) if (match := WINDOW_NOTE.search(note))]
    if not notes:
        raise InputError(f"{paths['report.json']}: the power check counted the whole run, not a window")
    start, end = float(notes[0][1]), float(notes[0][2])

    with open(paths["activity/run.log"], encoding="utf-8", errors="replace") as source:
        figures = {name: float(value) for name, value in FIGURE.findall(source.read())}
    names = WINDOWS[window]
    if not all(name in figures for name in names):
        raise InputError(f"{paths['activity/run.log']}: the workload printed no {' and '.join(names)}")
    expected = (figures[names[0]], figures[names[1]])
    if not (close(start, expected[0]) and close(end, expected[1])):
        raise InputError(f"{folder}: activity counted from {start:g} to {end:g} ns, "
                         f"but the {window} window is {expected[0]:g} to {expected[1]:g} ns")

    # standard cells apart from macros
    cells = 0.0
    macros = set()
    with open(paths["power/instances.tsv"], encoding="utf-8") as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{paths['power/instances.tsv']}: unexpected header")
        column = header.index("total_w")
        for number, line in enumerate(source, 2):
            row = line.rstrip("\n").split("\t")
            try:
                watts = float(row[column])
            except (IndexError, ValueError):
                raise InputError(f"{paths['power/instances.tsv']}:{number}: cannot read '{line.strip()}'") from None
            if STANDARD_CELL.search(row[1]):
                cells += watts
            else:
                macros.add(row[1])
    if cells <= 0:
        raise InputError(f"{paths['power/instances.tsv']}: no standard-cell power")

    estimated = sorted(cell for cell in macros if any(fnmatch.fnmatch(cell, pattern) for pattern in typical_only))
    return {"name": report.get("name", folder), "copies": copies, "watts": cells * copies,
            "estimated": estimated, "window": (start, end)}


#==============================================================================
# Ratio
#==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", action="append", required=True, metavar="DIR[*N]",
                        help="sign-off run over the full-load window (repeat for each level)")
    parser.add_argument("--idle", action="append", required=True, metavar="DIR[*N]",
                        help="sign-off run over the idle window (repeat for each level)")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--typical-only", action="append", default=["fakeram*"],
                        help="cell pattern of macros whose only view is typical")
    args = parser.parse_args()

    try:
        load = [read_run(argument, "load", args.typical_only) for argument in args.load]
        idle = [read_run(argument, "idle", args.typical_only) for argument in args.idle]
    except (InputError, OSError) as error:
        print(f"idle_power: FAIL: {error}")
        sys.exit(1)

    levels = lambda runs: sorted((run["name"].split("-")[0], run["copies"]) for run in runs)
    if levels(load) != levels(idle):
        print(f"idle_power: FAIL: the windows cover different levels ({levels(load)} against {levels(idle)})")
        sys.exit(1)

    load_mw = 1e3 * sum(run["watts"] for run in load)
    idle_mw = 1e3 * sum(run["watts"] for run in idle)
    ratio = 100.0 * idle_mw / load_mw
    for run in load + idle:
        print(f"  {run['name']:<20} x{run['copies']}  {1e3 * run['watts']:10.4f} mW  "
              f"{run['window'][0]:g} to {run['window'][1]:g} ns")

    # The standard cells' switching power rests on the pin capacitance of any
    # SRAM with a typical-only view, so the ratio is then an estimate.
    caveats = []
    estimated = sorted({cell for run in load + idle for cell in run["estimated"]})
    if estimated:
        caveats.append(f"estimate, {', '.join(estimated)} typical-only")
    if any(run["copies"] > 1 for run in load + idle):
        caveats.append("partition copies counted as the measured one")
    caveat = f" ({'; '.join(caveats)})" if caveats else ""
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"idle_power: {verdict}: idle_power_pct {ratio:.2f} against {args.limit_pct:g}, "
          f"{idle_mw:.4f} mW idle and {load_mw:.4f} mW at full load, standard cells only{caveat}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

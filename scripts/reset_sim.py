#!/usr/bin/env python3
#------------------------------------------------------------------------------
# reset_sim.py
# Four-state reset simulation of tfo_top
#------------------------------------------------------------------------------
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

from kit_cells import KIT_CELLS, cell_library, modules_in

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = "tb/tfo_reset_tb.sv"
HARNESS_TOP = "tfo_reset_tb"
SIMULATOR = os.environ.get("CHECK_SIM_FOUR_STATE", os.path.join(ROOT, "tools/hooks/sim_four_state.sh"))
TIMEOUT_S = 900

ERROR_LINE = re.compile(r"^RESET_SIM ERROR at [\d.]+ ns: (?P<text>.*)$")
UNKNOWN = re.compile(r"^(?P<name>\S+) is unknown$")


def fail(text):
    print(f"reset_sim: FAIL: {text}")
    sys.exit(1)


#==============================================================================
# Sources
#==============================================================================

def source_list(rtl_dir, netlists, cells):
    """Memory and clock-gate models, then the design, then the harness."""
    defined = modules_in(cells)
    models = [path for path in sorted(glob.glob(os.path.join(ROOT, "models/*.v")))
              if not modules_in([path]) & defined]
    if netlists:
        design = list(cells) + list(netlists)
    else:
        design = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
        if not design:
            fail(f"no RTL in {rtl_dir}")
    return models + design + [os.path.join(ROOT, HARNESS)]


#==============================================================================
# Bad input
#==============================================================================

# The fan-out's gate enable carries the reset twice: the explicit term and
# the busy count, which resets to its full value. Both are taken out, since
# either one alone keeps every partition clocked through the reset.
GATE_PATCHES = [
    ("assign clock_enable = !part_rst_n | (busy_count != 6'd0) | readout_active;",
     "assign clock_enable = (busy_count != 6'd0) | readout_active;"),
    ("    if (!rst_n) begin\n      busy_count <= 6'd63;",
     "    if (!rst_n) begin\n      busy_count <= 6'd0;"),
]


def patched_rtl(out_dir):
    rtl_dir = os.path.join(out_dir, "rtl")
    shutil.rmtree(rtl_dir, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
    path = os.path.join(rtl_dir, "tfo_fanout.sv")
    with open(path, encoding="utf-8") as source:
        text = source.read()
    for old, new in GATE_PATCHES:
        if text.count(old) != 1:
            fail(f"self-test patch does not apply to rtl/tfo_fanout.sv: '{old.strip()[:60]}'")
        text = text.replace(old, new)
    with open(path, "w", encoding="utf-8") as source:
        source.write(text)
    return rtl_dir


#==============================================================================
# Run
#==============================================================================

def simulate(out_dir, sources, gates):
    os.makedirs(out_dir, exist_ok=True)
    list_path = os.path.join(out_dir, "files.f")
    with open(list_path, "w", encoding="utf-8") as listing:
        listing.write("\n".join(sources) + "\n")
    command = [SIMULATOR] + (["--gates"] if gates else []) + [list_path, HARNESS_TOP]
    log_path = os.path.join(out_dir, "sim.log")
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, check=False)
        code = result.returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIMEOUT_S} s ({log_path})")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    with open(log_path, encoding="utf-8", errors="replace") as log:
        lines = log.read().splitlines()
    return code, lines, log_path


def judge(code, lines):
    errors = [match.group("text") for match in map(ERROR_LINE.match, lines) if match]
    unknown = [match.group("name") for match in map(UNKNOWN.match, errors) if match]
    passed = code == 0 and "RESET_SIM PASS" in lines and not errors \
        and not any(line.startswith("RESET_SIM FAIL") for line in lines)
    first_beat = next((line for line in lines if line.startswith("RESET_SIM first beat")), None)
    return passed, errors, unknown, first_beat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/reset_sim"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--netlist", action="append", default=[],
                        help="a netlist of tfo_top or tfo_part (repeat for both)")
    parser.add_argument("--kit-cells", default=KIT_CELLS, help="folder of the kit's cell models")
    parser.add_argument("--self-test", action="store_true",
                        help="run on RTL whose partition gates ignore the reset; passes when that fails")
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    if args.self_test:
        out_dir = os.path.join(args.out, "bad_gate")
        os.makedirs(out_dir, exist_ok=True)
        sources = source_list(patched_rtl(out_dir), [], [])
        code, lines, log_path = simulate(out_dir, sources, False)
        passed, errors, unknown, _ = judge(code, lines)
        partition_unknown = [name for name in unknown if name.startswith("u_part_")]
        if passed or not partition_unknown:
            fail(f"the patched gate enable was not caught ({log_path})")
        print(f"reset_sim: PASS: self-test, gate enable without reset leaves {len(partition_unknown)} "
              f"partition outputs unknown, {', '.join(partition_unknown[:2])} first ({log_path})")
        return

    out_dir = os.path.join(args.out, "netlist" if args.netlist else "rtl")
    cells = []
    if args.netlist:
        try:
            cells = cell_library(os.path.join(out_dir, "cells"), args.kit_cells)
        except OSError as error:
            fail(str(error))
    sources = source_list(os.path.abspath(args.rtl_dir), [os.path.abspath(path) for path in args.netlist], cells)
    code, lines, log_path = simulate(out_dir, sources, bool(args.netlist))
    passed, errors, unknown, first_beat = judge(code, lines)
    if not passed:
        if unknown:
            detail = "unknown after reset: " + ", ".join(unknown)
        elif errors:
            detail = errors[0]
        else:
            detail = f"simulator exit {code}, no verdict line"
        extra = f" and {len(errors) - len(unknown)} other error(s)" if unknown and len(errors) > len(unknown) else ""
        fail(f"{detail}{extra} ({log_path})")
    print(f"reset_sim: PASS: no control output unknown after reset; "
          f"{first_beat[len('RESET_SIM '):] if first_beat else 'first beat taken'} ({log_path})")


if __name__ == "__main__":
    main()

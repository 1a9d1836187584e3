#!/usr/bin/env python3
#------------------------------------------------------------------------------
# pin_compare_test.py
# Pin comparison run on good and bad revisions
#------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "pin_compare.py")
CASES = os.path.join(ROOT, "tests", "cases")

# base, revision, expected verdict, text that the output must hold
RUNS = [
    ("pins_base.def",     "pins_base.def",          "PASS", "east edge moved 0 dbu"),
    ("pins_base.def",     "pins_narrow.def",        "PASS", "east edge moved -30888 dbu"),
    ("pins_base.pins",    "pins_narrow.def",        "PASS", "east pitch kept on 5 of 5 gaps"),
    ("pins_base.def",     "pins_west_moved.def",    "FAIL", "in_data[1] (west): moved from (120, 6588) to (120, 6636) dbu"),
    ("pins_base.def",     "pins_east_swapped.def",  "FAIL", "east order differs from position 2"),
    ("pins_base.def",     "pins_east_spacing.def",  "FAIL", "out_ready to out_valid (east): spacing 912 dbu, now 960 dbu"),
    ("pins_base.def",     "pins_east_old_edge.def", "FAIL", "outside the die"),
    ("pins_base.def",     "pins_north_layer.def",   "FAIL", "core_clk (north): layer, shape or orientation changed"),
    ("pins_base.def",     "pins_half_dbu.pins",     "FAIL", "cannot read"),
    ("pins_base.def",     "pins_missing.def",       "FAIL", "missing"),
]


def run(arguments):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:

        # pin file written from the base case, then read back
        written = os.path.join(scratch, "pins_base.pins")
        code, output = run([os.path.join(CASES, "pins_base.def"), "--write", written])
        if code != 0:
            print(f"FAIL  --write pins_base.def: exit {code}\n{output}")
            failures += 1

        for base, revision, expected, text in RUNS:
            base_path = written if base.endswith(".pins") else os.path.join(CASES, base)
            code, output = run([base_path, os.path.join(CASES, revision)])
            verdict = {0: "PASS", 1: "FAIL"}.get(code, f"exit {code}")
            passed = verdict == expected and f"pin_compare: {expected}" in output and text in output
            print(f"{'ok' if passed else 'FAIL':4}  {base} against {revision}: {verdict}, expected {expected}")
            if not passed:
                print("      expected to see: " + text)
                print("".join(f"      | {line}\n" for line in output.splitlines()), end="")
                failures += 1

    print(f"test-pin-compare: {'PASS' if failures == 0 else 'FAIL'}: "
          f"{len(RUNS) + 1 - failures} of {len(RUNS) + 1} runs as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

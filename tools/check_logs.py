#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_logs.py
# Flow log scan for constraint, macro and supply faults
#------------------------------------------------------------------------------
"""Scan synthesis and layout logs for messages that stop the flow."""

import argparse
import re
import sys

# Each rule: label, pattern. The labels name the faults that the flow must
# never carry forward.
RULES = [
    # gatesyn
    ("constraint matches nothing", re.compile(r"^Warning: \[SDC-002\] .*(nothing is named|names nothing|dropped)")),
    ("constraint not run", re.compile(r"^Warning: \[SDC-002\] ")),
    ("unclocked register", re.compile(r"\[SDC-003\]")),
    ("unconstrained port", re.compile(r"\[SDC-006\]")),
    ("synthesis error", re.compile(r"^ERROR: \[")),
    # laypnr
    ("constraint matches nothing", re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")),
    ("unconstrained endpoint", re.compile(r"^Warning: There (are|is) \d+ ")),
    ("illegal macro", re.compile(r"\[WARNING [A-Z]+-\d+\] .*[Mm]acro.*(overlap|outside|unplaced|not placed|off the grid|illegal)")),
    ("unconnected supply", re.compile(r"\[(ERROR|WARNING) (PDN|PSM)-\d+\]")),
    ("layout error", re.compile(r"\[ERROR [A-Z]+-\d+\]")),
    ("placed check", re.compile(r"^placed check: FAIL")),
]


def scan(path):
    findings = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for number, line in enumerate(log, 1):
            for label, pattern in RULES:
                if pattern.search(line):
                    findings.append((number, label, line.rstrip()))
                    break
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    total = 0
    for path in args.logs:
        try:
            findings = scan(path)
        except OSError as error:
            print(f"check_logs: FAIL {path}: {error}")
            total += 1
            continue
        for number, label, line in findings:
            print(f"{path}:{number}: {label}: {line}")
        print(f"check_logs: {'FAIL' if findings else 'PASS'} {path}: {len(findings)} findings")
        total += len(findings)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())

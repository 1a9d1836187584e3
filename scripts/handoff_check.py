#!/usr/bin/env python3
#------------------------------------------------------------------------------
# handoff_check.py
# Hand-off GDS against the one that sign-off judged
#------------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import sys


def fail(text):
    print(f"handoff_check: FAIL: {text}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the level's whole sign-off run")
    parser.add_argument("--judged", required=True, help="the GDS as the sign-off configuration names it")
    parser.add_argument("--gds", required=True, help="the hand-off copy")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        fail(f"no sign-off report {args.report}")
    if not os.path.isfile(args.gds):
        fail(f"no hand-off GDS {args.gds}")
    try:
        with open(args.report, encoding="utf-8") as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"{args.report}: {error}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail(f"{args.report} lists no inputs")

    judged = os.path.realpath(args.judged)
    matches = [(path, sha) for path, sha in inputs.items() if os.path.realpath(path) == judged]
    if len(matches) != 1:
        fail(f"{args.report} gives {len(matches)} digests for {args.judged}")
    path, want = matches[0]
    have = digest(args.gds)
    verdict = report.get("verdict", "none")
    if have != want:
        fail(f"{args.gds} has SHA-256 {have[:16]}..., the run judged {path} at {want[:16]}... "
             f"(verdict {verdict})")
    print(f"handoff_check: PASS: {args.gds} equals the GDS that {report.get('name', '?')} judged, "
          f"SHA-256 {have[:16]}... (verdict {verdict}, release {report.get('release')})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys

# VERDICT LINES
# One line per check, as the run counts its items, then the level's verdict.
parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("--layout", action="append", default=[],
                    help="NAME=PATH: the file that the report names NAME must have PATH's content")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    report = json.load(handle)
for key in ("name", "verdict", "checks", "inputs"):
    if key not in report:
        sys.exit(f"signoff_verdict: {arguments.report} has no '{key}'")

# SAME LAYOUT
# The hand-off takes sign-off's extraction, so the run must have judged the
# layout that stands in the build folder now.
for entry in arguments.layout:
    name, _, path = entry.partition("=")
    if name not in report["inputs"]:
        sys.exit(f"signoff_verdict: {arguments.report} names no input {name}")
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest != report["inputs"][name]:
        sys.exit(f"signoff_verdict: {path} is not the {name} that {arguments.report} judged; run the sign-off again")

print(f"# verdict lines of sign-off {report.get('version', '?')} for {report['name']}, from {arguments.report}")
for name, check in report["checks"].items():
    status = check.get("status")
    items = check.get("items", [])
    if status is None:
        sys.exit(f"signoff_verdict: check {name} has no status")
    passed = sum(1 for item in items if item.get("status") == "pass")
    label = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A", "open": "OPEN"}.get(status, status.upper())
    print(f"{label:<5} {name:<12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
    for item in items:
        if item.get("status") not in ("pass", "n/a"):
            print(f"        {item.get('status')}: {item.get('name')}: {item.get('text')}")
    for note in check.get("notes", []):
        print(f"        note: {note}")
not_run = report.get("not_run", [])
if not_run:
    print(f"not run: {', '.join(not_run)}")
print(f"SIGNOFF {report['verdict']} {report['name']}")

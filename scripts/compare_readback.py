#!/usr/bin/env python3
import argparse
import json
import re
import sys

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of the level's sign-off")
parser.add_argument("--tolerance-ps", type=float, default=1.0)
parser.add_argument("sessions", nargs="+", help="one line of figures per read-back session")
arguments = parser.parse_args()

# SIGN-OFF FIGURES
figures = {}
for entry in arguments.report:
    level, _, path = entry.partition("=")
    with open(path) as handle:
        figures[level] = json.load(handle)["figures"]

# READ-BACK AGAINST SIGN-OFF
pattern = re.compile(r"^readback (\S+) (\S+) (\S+) setup_ps (\S+) hold_ps (\S+) unannotated (\d+)$")
failures = []
rows = []
for path in arguments.sessions:
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.startswith("readback ")]
    match = pattern.match(lines[0]) if len(lines) == 1 else None
    if not match:
        failures.append(f"{path}: no line of read-back figures")
        continue
    level, mode, corner, setup, hold, unannotated = match.groups()
    if int(unannotated):
        failures.append(f"{level} {mode} {corner}: {unannotated} loaded nets without parasitics")
    for check, value in (("setup", setup), ("hold", hold)):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if level not in figures or key not in figures[level]:
            failures.append(f"{level}: sign-off report has no {key}")
            continue
        signoff_ps = figures[level][key] * 1000.0
        readback_ps = float(value)
        difference = readback_ps - signoff_ps
        verdict = "ok" if abs(difference) <= arguments.tolerance_ps else "DIFFERS"
        rows.append((level, mode, corner, check, readback_ps, signoff_ps, difference, verdict))
        if verdict != "ok":
            failures.append(f"{level} {mode} {corner} {check}: read back {readback_ps:.3f} ps, sign-off {signoff_ps:.3f} ps")

print(f"{'level':<14} {'mode':<6} {'corner':<6} {'check':<6} {'read back':>10} {'sign-off':>10} {'diff':>7}")
for level, mode, corner, check, readback_ps, signoff_ps, difference, verdict in rows:
    print(f"{level:<14} {mode:<6} {corner:<6} {check:<6} {readback_ps:10.3f} {signoff_ps:10.3f} {difference:+7.3f} {verdict}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"handoff-readback: {len(rows)} slacks within {arguments.tolerance_ps} ps of sign-off")

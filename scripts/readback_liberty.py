#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The clock gates' arc from CLK to GCLK carries the condition
# (ENA) + (!ENA * SE). With scan_en held at 1 in shift mode the open timer
# drops the rising clock through every gate on it, so the read-back reads the
# sequential libraries with that condition taken off the arc. Power and pulse
# width groups keep it.
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
GROUP = re.compile(r'^\s*([a-z_]+)\s*\(.*\)\s*\{')

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the libraries")
parser.add_argument("libraries", nargs="+")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
for path in arguments.libraries:
    removed = 0
    cell = ""
    pin = ""
    group = ""
    lines = []
    with open(path) as handle:
        for line in handle:
            if CELL.match(line):
                cell = CELL.match(line).group(1)
            if PIN.match(line):
                pin = PIN.match(line).group(1)
            if GROUP.match(line):
                group = GROUP.match(line).group(1)
            if CONDITION.match(line) and pin == "GCLK" and group == "timing":
                if not cell.startswith("ICG"):
                    sys.exit(f"readback_liberty: {path}: the gate condition stands in {cell}, which is no clock gate")
                removed += 1
                continue
            lines.append(line)
    if removed == 0:
        sys.exit(f"readback_liberty: {path}: no clock gate condition found")
    target = os.path.join(arguments.out, os.path.basename(path))
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"readback_liberty: {os.path.basename(path)}: the condition taken off {removed} clock gate arcs")

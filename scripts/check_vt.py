#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DESCRIPTION = "Fail unless SLVT cells are at most a quarter of each level's standard cells."

LIMIT = 0.25
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def flavors(path):
    text = path.read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    counts = Counter()
    for cell in re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), flags=re.M):
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        found = FLAVOR.search(cell)
        counts[found.group(1) if found else "macro"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("defs", nargs="+", type=Path, help="one placed or routed DEF per level")
    args = parser.parse_args()

    failed = False
    for path in args.defs:
        try:
            counts = flavors(path)
        except (OSError, ValueError) as error:
            print("FAIL %s: cannot be read (%s)" % (path, error))
            failed = True
            continue
        cells = sum(count for flavor, count in counts.items() if flavor != "macro")
        if cells == 0:
            print("FAIL %s: no standard cells" % path)
            failed = True
            continue
        share = counts["SL"] / cells
        verdict = "ok  " if share <= LIMIT else "FAIL"
        print("%s %s: %d cells, LVT %d, SLVT %d (%.1f%%), other %d" % (
            verdict, path, cells, counts["L"], counts["SL"], 100 * share, cells - counts["L"] - counts["SL"]))
        failed |= share > LIMIT
    print("SLVT share: %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import filecmp
import os
import shutil
import sys
from pathlib import Path

DESCRIPTION = "Make the run-time copy of the kit's macro views under build/kit/."

# The current memory release withdraws this shape, so no level may link it.
WITHDRAWN = ["fakeram_256x64"]
MACRO_PREFIXES = ("fakeram", "fakeregfile")
VIEWS = {
    "lef": ("lef", (".lef",)),
    "lib": ("lib/NLDM", (".lib",)),
    "verilog": ("verilog", (".v", ".sv")),
}


def kit_macros(platform):
    """Map each macro name to its view files, by kind."""
    macros = {}
    for kind, (folder, suffixes) in VIEWS.items():
        for path in sorted((platform / folder).glob("*")):
            if not path.name.startswith(MACRO_PREFIXES):
                continue
            if not path.name.endswith(suffixes):
                continue
            name = path.name.split(".")[0]
            macros.setdefault(name, {}).setdefault(kind, []).append(path)
    return macros


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--withdraw", action="append", default=None,
                        help="macro shape to leave out (default: %s)" % ", ".join(WITHDRAWN))
    args = parser.parse_args()
    withdrawn = args.withdraw or WITHDRAWN

    macros = kit_macros(args.platform)
    if not macros:
        sys.exit("setup_kit: no macro views found under %s" % args.platform)
    for name in withdrawn:
        if name not in macros:
            print("setup_kit: note: %s is not in the installed kit" % name)

    # COPY
    # Files that are already equal stay untouched, so that a second run does
    # not make every level's synthesis and layout out of date.
    kept = []
    wanted = set()
    for name in sorted(macros):
        if name in withdrawn:
            continue
        for kind, paths in macros[name].items():
            folder = args.out / kind
            folder.mkdir(parents=True, exist_ok=True)
            for path in paths:
                target = folder / path.name
                wanted.add(target)
                if not target.exists() or not filecmp.cmp(path, target, shallow=False):
                    shutil.copy2(path, target)
        kept.append(name)
    for kind in VIEWS:
        for stale in (args.out / kind).glob("*"):
            if stale not in wanted:
                stale.unlink()

    # MACRO LIST
    lines = []
    for name in kept:
        views = macros[name]
        row = [name] + [
            (args.out / kind / views[kind][0].name).as_posix() if kind in views else "-"
            for kind in VIEWS
        ]
        lines.append("\t".join(row))
    table = "name\tlef\tlib\tverilog\n" + "\n".join(lines) + "\n"
    listing = args.out / "macros.tsv"
    if not listing.exists() or listing.read_text() != table:
        listing.write_text(table)
    print("setup_kit: %d macros in %s, withdrawn: %s" % (len(kept), args.out, ", ".join(withdrawn)))


if __name__ == "__main__":
    main()

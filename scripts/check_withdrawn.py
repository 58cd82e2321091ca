#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESCRIPTION = 'Fail unless no netlist, DEF or macro list holds the withdrawn 256x64 SRAM shape.'

WITHDRAWN = "fakeram_256x64"


def verilog_instances(text, cell):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = r"(?<![\w$\\])%s\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(" % re.escape(cell)
    return len(re.findall(pattern, text, flags=re.S))


def def_instances(text, cell):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    body = match.group(2)
    listed = len(re.findall(r"^\s*-\s+\S+", body, flags=re.M))
    if listed != int(match.group(1)):
        raise ValueError("COMPONENTS declares %s, lists %d" % (match.group(1), listed))
    return len(re.findall(r"^\s*-\s+\S+\s+%s\b" % re.escape(cell), body, flags=re.M))


def macro_list_rows(text, cell):
    return sum(1 for line in text.splitlines() if line.split("\t")[0] == cell)


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("files", nargs="+", type=Path,
                        help="netlists (.v), DEF files (.def) and the kit's macro list (.tsv)")
    parser.add_argument("--cell", default=WITHDRAWN)
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            text = path.read_text()
            if path.suffix == ".def":
                count = def_instances(text, args.cell)
            elif path.suffix in (".v", ".sv"):
                if not re.search(r"^\s*module\s", text, flags=re.M):
                    raise ValueError("no module")
                count = verilog_instances(text, args.cell)
            elif path.suffix == ".tsv":
                count = macro_list_rows(text, args.cell)
            else:
                raise ValueError("unknown kind of file")
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print("FAIL %s: cannot be read (%s)" % (path, error))
            failed = True
            continue
        print("%s %s: %d of %s" % ("ok  " if count == 0 else "FAIL", path, count, args.cell))
        failed |= count != 0

    print("withdrawn shape: %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESCRIPTION = "Splice the wiring of routed nets into a base DEF, or compare the nets of two DEFs."

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA_NAME = re.compile(r"\)\s+(\S+)(?=\s*(?:NEW|;|$))", re.M)


# DEF TEXT
def nets_section(text):
    """Start and end of the NETS body, and its records by net name, in order."""
    match = re.search(r"^NETS\s+(\d+)\s*;\s*\n(.*?)^END NETS", text, flags=re.S | re.M)
    if not match:
        raise ValueError("no NETS section")
    body = match.group(2)
    records = {}
    order = []
    for record in re.split(r"\n(?=\s*- )", body):
        if not record.strip():
            continue
        if not record.rstrip().endswith(";"):
            raise ValueError("unterminated net record: %s" % record[:80])
        name = record.split()[1]
        if name in records:
            raise ValueError("net %s appears twice" % name)
        records[name] = record.rstrip("\n")
        order.append(name)
    if len(order) != int(match.group(1)):
        raise ValueError("NETS gives %s nets and holds %d" % (match.group(1), len(order)))
    return match.start(2), match.end(2), records, order


def connections(record):
    head = record.split("+", 1)[0]
    return sorted(CONNECTION.findall(head))


def wiring(record):
    return " ".join(record.split()[1:]) if "+" in record else ""


def via_names(text):
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, flags=re.S | re.M)
    return set(re.findall(r"^\s*-\s+(\S+)", match.group(1), flags=re.M)) if match else set()


def read_names(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


# SPLICE
def splice(args):
    base = Path(args.base).read_text()
    routed = Path(args.routed).read_text()
    names = read_names(args.nets)
    start, end, base_records, order = nets_section(base)
    _, _, routed_records, _ = nets_section(routed)

    # Vias that the scratch design made are not in the base.
    new_vias = via_names(routed) - via_names(base)
    problems = []
    for name in names:
        if name not in base_records:
            problems.append("%s is not in the base" % name)
        elif name not in routed_records:
            problems.append("%s is not in the routed DEF" % name)
        elif connections(base_records[name]) != connections(routed_records[name]):
            problems.append("%s connects other pins in the routed DEF" % name)
        elif "ROUTED" not in routed_records[name]:
            problems.append("%s has no wiring in the routed DEF" % name)
        elif new_vias & set(VIA_NAME.findall(routed_records[name])):
            problems.append("%s uses a via that the base does not define" % name)
    if problems:
        sys.exit("splice_def: " + "; ".join(problems))

    listed = set(names)
    body = "\n".join(routed_records[name] if name in listed else base_records[name] for name in order)
    Path(args.out).write_text(base[:start] + body + "\n" + base[end:])
    print("splice_def: %d of %d nets take their routed wiring, %d keep the base's" % (
        len(listed), len(order), len(order) - len(listed)))


# COMPARE
# Every net that is not listed must keep its pins and wiring exactly.
def compare(args):
    _, _, start_records, _ = nets_section(Path(args.start).read_text())
    _, _, final_records, _ = nets_section(Path(args.final).read_text())
    listed = set(read_names(args.nets)) if args.nets else set()
    changed = sorted(name for name in start_records.keys() & final_records.keys()
                     if wiring(start_records[name]) != wiring(final_records[name]))
    added = sorted(final_records.keys() - start_records.keys())
    removed = sorted(start_records.keys() - final_records.keys())
    unlisted = [name for name in changed + added + removed if name not in listed]
    print("nets: %d in the start, %d in the final, %d changed, %d added, %d removed, %d listed" % (
        len(start_records), len(final_records), len(changed), len(added), len(removed), len(listed)))
    for name in unlisted[:20]:
        print("changed and not listed: %s" % name)
    if unlisted:
        print("FAIL %d nets outside the list changed" % len(unlisted))
        return 1
    print("ok   every net outside the list keeps its pins and wiring")
    return 0


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice", help="take the listed nets' records from the routed DEF")
    splicing.add_argument("--base", required=True, help="DEF whose other nets are kept")
    splicing.add_argument("--routed", required=True, help="scratch DEF with the listed nets routed")
    splicing.add_argument("--nets", required=True, help="file with one net name a line")
    splicing.add_argument("--out", required=True)
    comparing = commands.add_parser("compare", help="list nets whose pins or wiring changed")
    comparing.add_argument("--start", required=True)
    comparing.add_argument("--final", required=True)
    comparing.add_argument("--nets", help="file of nets that may change or be new")
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())

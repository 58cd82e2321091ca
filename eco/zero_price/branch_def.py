#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from splice_def import connections, nets_section  # noqa: E402


# MERGE
# Each branch net was routed from one pin of its net to the net's new pins,
# while the net itself was held. Its wiring joins the net's own, which it
# touches at that pin, and the branch net goes away. The routed nets take
# their records from the routed DEF, and every other net keeps the base's.
def merge(args):
    base = Path(args.base).read_text()
    routed = Path(args.routed).read_text()
    start, end, base_records, order = nets_section(base)
    _, _, routed_records, _ = nets_section(routed)
    branches = {}
    for line in Path(args.branches).read_text().splitlines():
        if line.strip():
            branch, net = line.split()
            branches[branch] = net
    routed_names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]

    problems = []
    kept = set()
    records = dict(base_records)
    for name in routed_names:
        if name in branches:
            net = branches[name]
            record = routed_records.get(name, "")
            if "+ ROUTED" not in record:
                problems.append("branch %s has no wiring" % name)
                continue
            wiring = record.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
            own = base_records[net].rstrip().rstrip(";").rstrip()
            records[net] = own + ("\n      NEW" if "+ ROUTED" in own else "\n      + ROUTED") + wiring + " ;"
            kept.add(net)
        elif name not in base_records or name not in routed_records:
            problems.append("%s is missing from the base or the routed DEF" % name)
        elif connections(base_records[name]) != connections(routed_records[name]):
            problems.append("%s connects other pins in the routed DEF" % name)
        else:
            records[name] = routed_records[name]
    if problems:
        sys.exit("branch_def: " + "; ".join(problems))

    Path(args.out).write_text(base[:start] + "\n".join(records[name] for name in order) + "\n" + base[end:])
    print("branch_def: %d nets take their routed wiring, %d keep theirs and gain a branch, %d keep the base's" % (
        len(routed_names) - len(branches), len(kept), len(order) - len(routed_names) + len(branches) - len(kept)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with every net's pins and present wiring")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets and branch nets were routed")
    parser.add_argument("--nets", required=True, help="the routed nets, one a line, branch nets included")
    parser.add_argument("--branches", required=True, help="lines of a branch net and the net that it joins")
    parser.add_argument("--out", required=True)
    return merge(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())

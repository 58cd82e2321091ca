"""Give a hand-off SDC the port-delay reference pins that sign-off chose, clock by clock."""
import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")


def references(path):
    """Reference pin of each clock's port delays; a clock with more than one is an error."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line)
            if match:
                found.setdefault(match.group(2), set()).add(match.group(3))
    if not found:
        raise ValueError(f"{path}: no port delay with a reference pin")
    for clock, pins in found.items():
        if len(pins) != 1:
            raise ValueError(f"{path}: clock {clock} has {len(pins)} reference pins")
    return {clock: pins.pop() for clock, pins in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's resolved constraints of the same mode and corner")
    parser.add_argument("--sdc", required=True, help="hand-off SDC, rewritten in place")
    args = parser.parse_args()

    try:
        wanted = references(args.signoff)
        present = references(args.sdc)
    except (OSError, ValueError) as error:
        print(f"FAIL pin reference: {error}")
        return 1
    if set(wanted) != set(present):
        print(f"FAIL pin reference: clocks {sorted(present)} in {args.sdc}, {sorted(wanted)} in sign-off's")
        return 1

    with open(args.sdc) as handle:
        lines = handle.readlines()
    changed = 0
    for number, line in enumerate(lines):
        match = DELAY.match(line)
        if match and match.group(3) != wanted[match.group(2)]:
            lines[number] = line.replace("{%s}]" % match.group(3), "{%s}]" % wanted[match.group(2)], 1)
            changed += 1
    with open(args.sdc, "w") as handle:
        handle.writelines(lines)

    for clock in sorted(wanted):
        note = "kept" if wanted[clock] == present[clock] else f"was {present[clock]}"
        print(f"pin reference {clock}: {wanted[clock]} ({note})")
    print(f"pin reference: {changed} port delays of {args.sdc} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import collections
import sys

# femtofarads per unit
UNITS = {'PF': 1e3, 'FF': 1.0, 'NF': 1e6}


def read_nets(path, names):
    name_map = {}
    totals = {}
    caps = {name: collections.Counter() for name in names}
    net = None
    in_map = False
    in_caps = False
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1].strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                net = name_map.get(fields[1], fields[1])
                if net not in caps:
                    net = None
                    continue
                totals[net] = float(fields[2])
                in_caps = False
                continue
            if net is None:
                continue
            if line.startswith('*CAP'):
                in_caps = True
            elif line.startswith('*RES') or line.startswith('*END'):
                in_caps = False
                if line.startswith('*END'):
                    net = None
            elif in_caps:
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].split(':')[0]
                    caps[net][name_map.get(other, other)] += float(fields[3])
                elif len(fields) == 3:
                    caps[net]['(ground)'] += float(fields[2])
                else:
                    raise SystemExit(f'{path}: unread capacitance line: {line.strip()}')
    if scale is None:
        raise SystemExit(f'{path}: no C_UNIT line')
    totals = {name: value * scale for name, value in totals.items()}
    caps = {name: collections.Counter({other: value * scale for other, value in counter.items()})
            for name, counter in caps.items()}
    missing = [name for name in names if name not in totals]
    if missing:
        raise SystemExit(f'{path}: no D_NET for {" ".join(missing)}')
    return totals, caps


def main():
    parser = argparse.ArgumentParser(description='Compare the capacitance of nets between two SPEF files.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', nargs='+')
    parser.add_argument('--rows', type=int, default=8)
    args = parser.parse_args()

    totals_before, caps_before = read_nets(args.before, args.nets)
    totals_after, caps_after = read_nets(args.after, args.nets)

    for name in args.nets:
        print(f'{name}: total {totals_before[name]:.3f} -> {totals_after[name]:.3f} fF')
        others = set(caps_before[name]) | set(caps_after[name])
        ranked = sorted(others, key=lambda other: -abs(caps_after[name][other] - caps_before[name][other]))
        for other in ranked[:args.rows]:
            print(f'   {other:32s} {caps_before[name][other]:8.3f} -> {caps_after[name][other]:8.3f} fF')


if __name__ == '__main__':
    sys.exit(main())

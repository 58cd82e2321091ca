#!/usr/bin/env python3
BUMP_PITCH = 50.0
STRAP_PITCH = BUMP_PITCH / 9
PAD_SIZE = 16.0
COLUMNS = 9
ROWS = {"VDD": [25.0, 75.0, 125.0, 175.0, 216.2], "VSS": [25.0, 75.0, 125.0, 175.0, 207.0]}
FIRST_X = {"VDD": 38.86, "VSS": 13.86}


def pad_points(x_center, y_center):
    """Three straps of the net under the pad, three points along each."""
    reach = PAD_SIZE / 2
    points = []
    for strap in (-1, 0, 1):
        x = x_center + strap * STRAP_PITCH
        for step in (-1, 0, 1):
            points.append((x, y_center + step * (reach - 2.0)))
    return points


def main():
    for net in ("VDD", "VSS"):
        entries = []
        for column in range(COLUMNS):
            x_center = FIRST_X[net] + column * BUMP_PITCH
            for y_center in ROWS[net]:
                entries += [f'["M9", {x:.2f}, {y:.2f}]' for x, y in pad_points(x_center, y_center)]
        lines = [", ".join(entries[start:start + 6]) for start in range(0, len(entries), 6)]
        print(f"sources.{net} = [")
        for line in lines:
            print(f"    {line},")
        print("]")


main()

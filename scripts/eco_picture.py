"""Draw where an ECO's new cells sit on the top, from the DEFs before and after."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    components = {}
    units = None
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if match is None:
                    sys.exit(f"eco_picture: unparsed component in {path}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
    if units is None or die is None or not components:
        sys.exit(f"eco_picture: {path} has no units, die area or components")
    return units, die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master is not None:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# KINDS
# Each new cell is drawn as a square marker, since a cell is about one pixel
# wide at this scale.
KINDS = [
    ("flops", lambda name, master: master.startswith(("SDF", "DFF")), "#d62728", 5.0),
    ("hold buffers", lambda name, master: name.startswith("hold"), "#1f77b4", 3.0),
    ("repair buffers", lambda name, master: name.startswith("load_slew"), "#9467bd", 3.0),
    ("cone cells", lambda name, master: True, "#ff7f0e", 3.0),
]


def kind_of(name, master):
    for index, (label, test, _, _) in enumerate(KINDS):
        if test(name, master):
            return index
    raise AssertionError(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--blocks", default="lattice_slice,fakeram",
                        help="master prefixes drawn as outlines")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEFs that give the blocks' sizes")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    units, die, before = read_components(args.before)
    _, _, after = read_components(args.after)
    sizes = read_sizes(args.lefs)

    added = [name for name in after if name not in before and "FILLER" not in after[name][0]]
    if not added:
        sys.exit("eco_picture: no cell was added")

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    die_layer = layout.layer(1, 0)
    block_layer = layout.layer(2, 0)
    kind_layers = [layout.layer(10 + index, 0) for index in range(len(KINDS))]

    top.shapes(die_layer).insert(kdb.Box(*die))

    prefixes = tuple(args.blocks.split(","))
    for name, (master, x, y, orient) in after.items():
        if not master.startswith(prefixes):
            continue
        if master not in sizes:
            sys.exit(f"eco_picture: no size given for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(block_layer).insert(kdb.Box(x, y, x + round(width * units), y + round(height * units)))

    counts = [0] * len(KINDS)
    for name in added:
        master, x, y, _ = after[name]
        index = kind_of(name, master)
        counts[index] += 1
        half = round(KINDS[index][3] * units / 2)
        top.shapes(kind_layers[index]).insert(kdb.Box(x - half, y - half, x + half, y + half))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    styles = [(1, "#000000", "#ffffff", 1), (2, "#808080", "#e8e8e8", 0)]
    styles += [(10 + index, color, color, 0) for index, (_, _, color, _) in enumerate(KINDS)]
    for number, frame, fill, pattern in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.image, args.width, height)
    summary = ", ".join(f"{counts[index]} {label}" for index, (label, _, _, _) in enumerate(KINDS))
    print(f"eco_picture: {len(added)} new cells ({summary}) drawn in {args.image}")


if __name__ == "__main__":
    main()

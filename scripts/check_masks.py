"""Layer-by-layer XOR of two GDS files: the layers that differ, and whether a metal-only change kept to its masks."""
import argparse
import multiprocessing
import re
import sys

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype to name, from the technology file's layer map."""
    names = {}
    with open(technology) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"FAIL no layer map in {technology}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


# XOR OF A SHARE OF THE LAYERS
# Each worker reads both files and XORs its layers in deep mode, so that the
# cells shared by both hierarchies are compared once and not per placement.
def xor_layers(task):
    reference_path, changed_path, keys = task
    reference = read(reference_path)
    changed = read(changed_path)
    store = db.DeepShapeStore()
    counts = {}
    for key in keys:
        regions = []
        for layout in (reference, changed):
            index = layer_index(layout, key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        counts[key] = difference.count()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--reference", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may differ (labels and pins included)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.tech)
    keys = set()
    for path in (args.reference, args.changed):
        layout = read(path)
        print(f"{path}: top cell {layout.top_cell().name}, {layout.cells()} cells")
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    shares = [keys[job::args.jobs] for job in range(args.jobs)]
    tasks = [(args.reference, args.changed, share) for share in shares if share]
    with multiprocessing.Pool(len(tasks)) as pool:
        counts = {}
        for result in pool.map(xor_layers, tasks):
            counts.update(result)
    if set(counts) != set(keys):
        sys.exit("FAIL some layers were not compared")

    # VERDICT
    # A layer without a name in the map can never be one of the allowed.
    allowed = set(args.allowed)
    differing = []
    outside = []
    for key in keys:
        name = names.get(key, "unnamed")
        label = f"{name} ({key[0]}/{key[1]})"
        if counts[key] == 0:
            print(f"same    {label}")
            continue
        differing.append(label)
        base = name.split(".")[0]
        verdict = "allowed" if base in allowed else "NOT ALLOWED"
        if base not in allowed:
            outside.append(label)
        print(f"differs {label}: {counts[key]} polygons in the XOR, {verdict}")

    print(f"{len(keys)} layers compared, {len(differing)} differ: {', '.join(differing) or 'none'}")
    if outside:
        print(f"FAIL layers outside {' '.join(args.allowed)} differ: {', '.join(outside)}")
        return 1
    print(f"PASS only {' '.join(args.allowed)} differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db

GRID = 2000


def read_metal(path):
    layers = {}
    clear = collections.defaultdict(list)
    apart = collections.defaultdict(list)
    tracks = {}
    nets = collections.defaultdict(list)
    metal = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "layer":
                layers[fields[1]] = (int(fields[2]), fields[3])
                continue
            if fields[0] == "tracks":
                tracks[fields[1]] = [int(value) for value in fields[2:]]
                continue
            box = tuple(int(value) for value in fields[2:6])
            if fields[0] == "pin":
                pins[fields[6]].append((fields[1], box))
                nets[fields[7]].append(box)
                continue
            metal[fields[1]].append(box)
            if fields[0] == "clear":
                clear[fields[1]].append(box)
            if fields[0] == "apart":
                apart[fields[1]].append(box)
    return layers, tracks, clear, apart, metal, pins, nets


def grid_index(boxes):
    index = collections.defaultdict(list)
    for box in boxes:
        for i in range(box[0] // GRID, box[2] // GRID + 1):
            for j in range(box[1] // GRID, box[3] // GRID + 1):
                index[i, j].append(box)
    return index


def boxes_in(index, x0, y0, x1, y1):
    found = set()
    for i in range(x0 // GRID, x1 // GRID + 1):
        for j in range(y0 // GRID, y1 // GRID + 1):
            for box in index.get((i, j), ()):
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    found.add(box)
    return found


# SAME LAYER
# Beside a kept wire, out to the first metal on each side across the layer's
# direction, within the reach. Metal further out is hidden behind that first
# neighbour.
def beside(box, horizontal, index, reach):
    x0, y0, x1, y1 = box
    strips = []
    for side in (1, -1):
        if horizontal:
            low, high = (y1, y1 + reach) if side > 0 else (y0 - reach, y0)
            others = boxes_in(index, x0, low, x1, high)
            spans = [(other[0], other[2], other[1] if side > 0 else other[3]) for other in others if other != box]
            start, end = x0, x1
        else:
            low, high = (x1, x1 + reach) if side > 0 else (x0 - reach, x0)
            others = boxes_in(index, low, y0, high, y1)
            spans = [(other[1], other[3], other[0] if side > 0 else other[2]) for other in others if other != box]
            start, end = y0, y1
        cuts = sorted({start, end} | {min(end, max(start, edge)) for span in spans for edge in span[:2]})
        for first, last in zip(cuts, cuts[1:]):
            if last <= first:
                continue
            limit = high if side > 0 else low
            for span in spans:
                if span[0] < last and span[1] > first:
                    limit = min(limit, span[2]) if side > 0 else max(limit, span[2])
            near, far = (low, limit) if side > 0 else (limit, high)
            if far > near:
                strips.append(db.Box(first, near, last, far) if horizontal else db.Box(near, first, far, last))
    return strips


def main():
    parser = argparse.ArgumentParser(description="Routing obstructions that keep new wires out of the extraction context of kept nets.")
    parser.add_argument("--metal", required=True, help="layers, metal and pins written by the held-wire route")
    parser.add_argument("--routed", required=True, nargs="+", help="layers that the new wires take")
    # The platform's extraction rules tabulate neighbours on the same layer
    # out to 0.216 um and diagonal ones out to 0.144 um, and the extractor
    # looks five layers over and under a wire.
    parser.add_argument("--same", type=int, default=216, help="reach beside a wire on its own layer (nm)")
    parser.add_argument("--diagonal", type=int, default=144, help="reach beside a wire on other layers (nm)")
    parser.add_argument("--depth", type=int, default=5, help="layers over and under a wire that count")
    parser.add_argument("--margin", type=int, default=2000, help="reach around the box of each new net's pins that counts (nm)")
    parser.add_argument("--fence", type=int, default=500, help="width of the fence round the area (nm)")
    parser.add_argument("--window", type=int, default=100, help="room around every pin of the new nets (nm)")
    parser.add_argument("--end", type=int, default=40, help="room kept clear beyond metal on its own track (nm)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers, tracks, clear, apart, metal, pins, nets = read_metal(args.metal)
    for name in args.routed:
        if name not in layers or name not in tracks:
            sys.exit(f"keep_clear: no layer or tracks of {name} in {args.metal}")

    # AREA
    # Each new net may run anywhere over the box of its pins.
    area = db.Region()
    for boxes in nets.values():
        area.insert(db.Box(min(box[0] for box in boxes), min(box[1] for box in boxes),
                           max(box[2] for box in boxes), max(box[3] for box in boxes)))
    area = area.sized(args.margin).merged()
    if area.is_empty():
        sys.exit("keep_clear: no pins of the new nets")

    # METAL NEAR THE NEW NETS
    near = {}
    for name in layers:
        region = db.Region([db.Box(*box) for box in metal.get(name, ())])
        near[name] = region.interacting(area.sized(args.fence)).merged()
    cells = set()
    for polygon in area.each():
        box = polygon.bbox()
        cells.update((i, j) for i in range(box.left // GRID, box.right // GRID + 1)
                     for j in range(box.bottom // GRID, box.top // GRID + 1))

    def in_area(box):
        return any((i, j) in cells for i in range(box[0] // GRID, box[2] // GRID + 1)
                   for j in range(box[1] // GRID, box[3] // GRID + 1))

    keep_out = {}
    for kind, source in (("clear", clear), ("apart", apart)):
        boxes = {name: [box for box in source.get(name, ()) if in_area(box)] for name in layers}
        regions = {name: db.Region([db.Box(*box) for box in boxes[name]]) for name in layers}
        for name in args.routed:

            # SAME LAYER
            index = grid_index(metal.get(name, ()))
            horizontal = layers[name][1] == "HORIZONTAL"
            region = db.Region()
            for box in boxes[name]:
                for strip in beside(box, horizontal, index, args.same):
                    region.insert(strip)

            # OVER AND UNDER
            # A kept wire sees the nearest metal over and under it, so metal
            # on a layer between hides a new wire from it. A net kept apart
            # may be crossed by a wire on a layer of the other direction.
            level, direction = layers[name]
            for other, (other_level, other_direction) in layers.items():
                distance = abs(other_level - level)
                if distance == 0 or distance > args.depth or regions[other].is_empty():
                    continue
                if kind == "apart" and other_direction != direction:
                    continue
                low, high = sorted((level, other_level))
                between = db.Region()
                for third, (third_level, _) in layers.items():
                    if low < third_level < high:
                        between += near[third]
                region += regions[other].sized(args.diagonal) - between
            keep_out[kind, name] = region.merged() & area

    # PIN WINDOWS
    # The way into a pin, a via up from its M1 shape and a stub on the two
    # lowest routed layers, stays open beside nets kept apart. Beside nets
    # kept clear it opens only where the route shows no other way.
    lower = sorted(args.routed, key=lambda name: layers[name][0])[:2]
    windows = db.Region()
    for shapes in pins.values():
        for _, box in shapes:
            windows.insert(db.Box(*box))
    windows = windows.sized(args.window).merged()

    # TRACK LINES
    # New wires run on the tracks, so the keep-out becomes a thin line along
    # each track that it covers. A line keeps the spacing rules to the metal
    # on the tracks beside, and stops short of metal on its own track by the
    # end-of-line reach, so that the router sees no violation of its own. A
    # fence of lines round the area keeps every detour inside it; it counts
    # with the nets kept apart.
    fence = (area.sized(args.fence) - area).merged()
    frame = area.bbox().enlarged(args.fence, args.fence)
    count = 0
    with open(args.out, "w") as out:
        for name in args.routed:
            horizontal = layers[name][1] == "HORIZONTAL"
            lines = db.Region()
            for track in tracks[name]:
                if horizontal:
                    lines.insert(db.Box(frame.left, track - 1, frame.right, track + 1))
                else:
                    lines.insert(db.Box(track - 1, frame.bottom, track + 1, frame.top))
            along, across = (args.end, 1) if horizontal else (1, args.end)
            lines -= near[name].sized(along, across, 2)
            firm = keep_out["clear", name]
            loose = keep_out["apart", name] + fence
            if name in lower:
                loose -= windows
            for kind, region in (("clear", lines & firm), ("apart", (lines & loose) - firm)):
                for polygon in region.merged().each():
                    box = polygon.bbox()
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top} {kind}\n")
                    count += 1
    shares = ", ".join(f"{name} {(keep_out['clear', name] + keep_out['apart', name]).area() / area.area():.1%}"
                       for name in args.routed)
    print(f"keep_clear: {count} track lines, {shares} of the area near the new nets, windows at {len(pins)} pins")


main()

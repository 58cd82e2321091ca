#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

DESCRIPTION = "Derive the spare-cell mix, count and cluster sites from the routed top, and measure the placed spares."

# SPARE MIX
# Each kind is one or more families of the kit; per cluster count.
KINDS = [
    ("inv", ["INV"], 2),
    ("nand2", ["NAND2"], 2),
    ("nor2", ["NOR2"], 2),
    ("nand4", ["NAND4"], 1),
    ("nor4", ["NOR4"], 1),
    ("aoi21", ["AOI21"], 1),
    ("oai21", ["OAI21"], 1),
    ("aoi22", ["AOI22"], 1),
    ("oai22", ["OAI22"], 1),
    ("xor2", ["XOR2", "XNOR2"], 1),
    ("buf", ["BUF"], 1),
    ("dff", ["DFFHQN"], 1),
]
VT = "_ASAP7_75t_L"
TIE = "TIELOx1" + VT
BARRED = re.compile(r"x1p|xp")               # the flow's smallest drives
MEDIUM_BUFFER = re.compile(r"^BUFx[4-6]f?_")  # drives 4 to 6
BUDGET_SHARE = 0.01                           # of the top's logic cell area

# CLUSTER SITES
PITCH = 20.0           # um, square grid
COVER = 14.0           # um, largest distance from the region to a cluster site
ORIGIN_STEP = 1.0      # um, search step of the grid's origin
SAMPLE = 1.0           # um, spacing of the coverage samples
UNIT_RADIUS = 10.0     # um, reach of a control unit's weight
CONTROL_UNITS = [
    ("APB registers", ["u_apb_regs."]),
    ("configuration synchronizer", ["u_config_sync."]),
    ("ingress", ["u_ingress."]),
    ("constants", ["u_ingress.u_constants."]),
    ("scheduler", ["u_scheduler."]),
    ("secant", ["u_feedback.u_secant."]),
    ("egress", ["u_egress."]),
]
EXCLUDED = {"ingress": ["u_ingress.u_constants."]}
REGISTER = re.compile(r"^(SDFH|DFF)")


# LEF AND DEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": ""}
            elif name is None:
                continue
            elif words[0] == "SIZE" and macros[name]["size"] is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    components = {}
    for record in match.group(1).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "xy": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, flags=re.M)]
    return {"components": components, "rows": rows}


def area(macros, master):
    width, height = macros[master]["size"]
    return width * height


def is_logic(macros, master):
    kind = macros[master]["class"]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")


def family(master):
    return re.sub(r"x[0-9a-z]+_ASAP7_75t_(L|SL|R)$", "", master)


# REGION
# The top's logic region is the union of its rows, which leave out the
# slices, the channels, the west strip and the macros' keep-outs.
def region_boxes(rows, row_height=0.27):
    spans = defaultdict(list)
    for x0, y, x1 in rows:
        spans[(x0, x1)].append(y)
    boxes = []
    for (x0, x1), ys in sorted(spans.items()):
        ys.sort()
        start = ys[0]
        for previous, y in zip(ys, ys[1:] + [None]):
            if y is None or y - previous > row_height + 1e-6:
                boxes.append((x0, start, x1, previous + row_height))
                if y is not None:
                    start = y
    return boxes


def inside(boxes, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def samples(boxes):
    points = []
    for x0, y0, x1, y1 in boxes:
        xs = np.arange(x0 + SAMPLE / 2, x1, SAMPLE)
        ys = np.arange(y0 + SAMPLE / 2, y1, SAMPLE)
        grid = np.array(np.meshgrid(xs, ys)).reshape(2, -1).T
        points.append(grid)
    return np.concatenate(points)


def coverage(points, sites):
    """Largest distance from a sample point to its nearest site."""
    if len(sites) == 0:
        return math.inf
    sites = np.asarray(sites, dtype=float)
    nearest = np.full(len(points), np.inf)
    for site in sites:
        nearest = np.minimum(nearest, np.hypot(points[:, 0] - site[0], points[:, 1] - site[1]))
    return float(nearest.max())


def lattice(boxes, origin, pitch):
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    first_x = origin[0] + pitch * math.ceil((left - origin[0]) / pitch)
    first_y = origin[1] + pitch * math.ceil((bottom - origin[1]) / pitch)
    sites = []
    for y in np.arange(first_y, top, pitch):
        for x in np.arange(first_x, right, pitch):
            if inside(boxes, x, y):
                sites.append((round(float(x), 3), round(float(y), 3)))
    return sites


def cover(points, sites, candidates):
    """Sites with cover sites added, and the largest distance left."""
    sites = list(sites)
    taken = set(sites)
    free = [site for site in candidates if site not in taken]
    nearest = np.full(len(points), np.inf)
    for x, y in sites:
        nearest = np.minimum(nearest, np.hypot(points[:, 0] - x, points[:, 1] - y))
    while True:
        worst = int(np.argmax(nearest))
        if nearest[worst] <= COVER or not free:
            return sites, float(nearest[worst])
        px, py = points[worst]
        site = min(free, key=lambda c: (math.hypot(c[0] - px, c[1] - py), c))
        free.remove(site)
        sites.append(site)
        nearest = np.minimum(nearest, np.hypot(points[:, 0] - site[0], points[:, 1] - site[1]))


# PLAN
def choose_masters(macros, histogram):
    chosen = []
    for label, families, count in KINDS:
        used = {name: sum(n for master, n in histogram.items() if family(master) == name) for name in families}
        name = max(families, key=lambda f: (used[f], -families.index(f)))
        kit = sorted(master for master in macros if family(master) == name and master.endswith(VT))
        allowed = [master for master in kit if not BARRED.search(master)]
        if label == "buf":
            allowed = [master for master in allowed if MEDIUM_BUFFER.match(master)]
        if allowed:
            master = max(allowed, key=lambda m: (histogram.get(m, 0), -area(macros, m), m))
            rule = "most used" if histogram.get(master, 0) else "smallest allowed"
        else:
            # Four-input NAND and NOR come only in drives below 1.
            master = max(kit, key=lambda m: (area(macros, m), m))
            rule = "strongest of the kit"
        chosen.append({"kind": label, "family": name, "master": master, "count": count, "rule": rule,
                       "used": {f: used[f] for f in families}, "master_used": histogram.get(master, 0),
                       "area": area(macros, master)})
    return chosen


def unit_registers(components, prefixes, excluded):
    found = []
    for name, cell in components.items():
        if cell["xy"] and REGISTER.match(cell["master"]) and name.startswith(tuple(prefixes)) \
                and not name.startswith(tuple(excluded)):
            found.append(cell["xy"])
    return np.array(found)


def plan(args):
    macros = read_lef(args.lef)
    design = read_def(args.defin)
    components = design["components"]
    histogram = Counter(cell["master"] for cell in components.values() if is_logic(macros, cell["master"]))
    logic_area = sum(n * area(macros, master) for master, n in histogram.items())
    mix = choose_masters(macros, histogram)
    cluster_area = sum(entry["count"] * entry["area"] for entry in mix) + area(macros, TIE)
    budget = BUDGET_SHARE * logic_area
    count = int(round(budget / cluster_area))

    # GRID
    # The grid's origin is the one that needs the fewest clusters, where each
    # grid point inside the region takes one and the region's worst-covered
    # point takes the nearest free point of the half-pitch grid until every
    # point lies within the cover distance.
    boxes = region_boxes(design["rows"])
    points = samples(boxes)
    best = None
    for ox in np.arange(0, PITCH, ORIGIN_STEP):
        for oy in np.arange(0, PITCH, ORIGIN_STEP):
            origin = (float(ox), float(oy))
            sites = lattice(boxes, origin, PITCH)
            grid_count = len(sites)
            sites, reach = cover(points, sites, lattice(boxes, origin, PITCH / 2))
            key = (len(sites), round(reach, 1), ox, oy)
            if best is None or key < best[0]:
                best = (key, origin, sites, grid_count)
    _, origin, grid_sites, grid_count = best
    grid_reach = coverage(points, grid_sites[:grid_count])
    if count < len(grid_sites):
        sys.exit("spare_plan: the budget gives %d clusters and the grid needs %d" % (count, len(grid_sites)))

    # WEIGHTS
    # The clusters beyond the grid go to the control units in turn, each to
    # the free point of the half-pitch grid with the most of that unit's
    # registers within the unit radius.
    candidates = [site for site in lattice(boxes, origin, PITCH / 2) if site not in set(grid_sites)]
    clusters = [{"x": x, "y": y, "source": "grid" if index < grid_count else "cover"}
                for index, (x, y) in enumerate(grid_sites)]
    units = []
    for label, prefixes in CONTROL_UNITS:
        registers = unit_registers(components, prefixes, EXCLUDED.get(label, []))
        middle = registers.mean(axis=0) if len(registers) else (math.nan, math.nan)
        units.append({"unit": label, "registers": len(registers), "xy": registers, "middle": middle, "extra": 0})
    turn = 0
    while len(clusters) < count:
        unit = units[turn % len(units)]
        turn += 1
        best = None
        for x, y in candidates:
            if min(math.hypot(x - c["x"], y - c["y"]) for c in clusters) < PITCH / 2 - 1e-6:
                continue
            near = int(np.sum(np.hypot(unit["xy"][:, 0] - x, unit["xy"][:, 1] - y) <= UNIT_RADIUS)) if len(unit["xy"]) else 0
            if near and (best is None or near > best[0]):
                best = (near, x, y)
        if best is not None:
            clusters.append({"x": best[1], "y": best[2], "source": unit["unit"], "weight": best[0]})
            unit["extra"] += 1
        if turn > 10 * count:
            sys.exit("spare_plan: no free site is left near the control units")
    clusters.sort(key=lambda c: (c["y"], c["x"]))
    for index, cluster in enumerate(clusters):
        cluster["name"] = "c%02d" % index
    reach = coverage(points, [(c["x"], c["y"]) for c in clusters])

    result = {
        "logic_cells": sum(histogram.values()), "logic_area": logic_area, "budget": budget,
        "histogram": {entry["kind"]: entry["used"] for entry in mix},
        "mix": mix, "tie": TIE, "tie_area": area(macros, TIE), "cluster_area": cluster_area,
        "count": count, "pitch": PITCH, "cover": COVER, "origin": origin, "grid_sites": grid_count,
        "cover_sites": len(grid_sites) - grid_count, "grid_reach": grid_reach,
        "reach": reach, "region": boxes, "region_area": sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes),
        "units": [{k: v for k, v in unit.items() if k != "xy"} for unit in units],
        "unit_radius": UNIT_RADIUS, "clusters": clusters,
    }
    for unit in result["units"]:
        unit["middle"] = [round(float(v), 1) for v in unit["middle"]]
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    with open(args.out, "w") as out:
        out.write("tie %s\n" % TIE)
        for entry in mix:
            out.write("kind %s %s %d\n" % (entry["kind"], entry["master"], entry["count"]))
        for cluster in clusters:
            out.write("cluster %s %.3f %.3f\n" % (cluster["name"], cluster["x"], cluster["y"]))
    print("spare_plan: %d clusters of %.3f um2 (%.1f um2, %.2f%% of %.1f um2), grid %d, cover %d, reach %.1f um" % (
        count, cluster_area, count * cluster_area, 100 * count * cluster_area / logic_area, logic_area,
        grid_count, len(grid_sites) - grid_count, reach))
    return 0


# PLACED SPARES
def slice_and_memory_boxes(design, macros):
    boxes = {}
    for name, cell in design["components"].items():
        if macros[cell["master"]]["class"].startswith("BLOCK"):
            width, height = macros[cell["master"]]["size"]
            x, y = cell["xy"]
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def utilization(design, macros):
    """Standard cells and taps over the top region's free area, as the floorplan check counts them."""
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    blocks = slice_and_memory_boxes(design, macros)
    slices = [blocks["u_slice%d" % index] for index in range(4)]
    channels = [(slices[west][2], slices[west][1], slices[west + 1][0], slices[west][3]) for west in (0, 2)]
    memories = [box for name, box in blocks.items() if not name.startswith("u_slice")]

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    full = (core[2] - core[0]) * (core[3] - core[1])
    free = full - sum(overlap(core, box) for box in slices + channels) - sum(overlap(core, box) for box in memories)
    cells = sum(area(macros, cell["master"]) for cell in design["components"].values()
                if macros[cell["master"]]["class"].startswith("CORE") and macros[cell["master"]]["class"] != "CORE SPACER")
    return 100.0 * cells / free, cells, free


def spare_centres(design, macros):
    centres = defaultdict(list)
    for name, cell in design["components"].items():
        match = re.match(r"^spare_(c\d+)_([a-z0-9]+)(?:_\d+)?$", name)
        if match and cell["xy"]:
            width, height = macros[cell["master"]]["size"]
            centres[match.group(2)].append((match.group(1), cell["xy"][0] + width / 2, cell["xy"][1] + height / 2, cell["master"]))
    return centres


def measure(args):
    macros = read_lef(args.lef)
    result = json.loads(Path(args.json).read_text())
    start = read_def(args.start)
    final = read_def(args.final)
    boxes = [tuple(box) for box in result["region"]]
    points = samples(boxes)
    centres = spare_centres(final, macros)
    sites = {c["name"]: (c["x"], c["y"]) for c in result["clusters"]}

    kinds = []
    spread = 0.0
    for entry in result["mix"]:
        placed = centres.get(entry["kind"], [])
        wrong = [p for p in placed if p[3] != entry["master"]]
        expected = entry["count"] * result["count"]
        kinds.append({"kind": entry["kind"], "placed": len(placed), "expected": expected, "wrong_master": len(wrong),
                      "reach": coverage(points, [(p[1], p[2]) for p in placed])})
        for cluster, x, y, _ in placed:
            spread = max(spread, math.hypot(x - sites[cluster][0], y - sites[cluster][1]))
    ties = centres.get("tie", [])
    before = utilization(start, macros)
    after = utilization(final, macros)
    added = sorted(set(final["components"]) - set(start["components"]))
    spares = [name for name in added if name.startswith("spare_")]
    placed = utilization(read_def(args.placed), macros)[0]
    measured = {"kinds": kinds, "ties": len(ties), "spread": spread, "utilization_before": before,
                "utilization_placed": placed,
                "utilization_after": after, "added": len(added), "added_spares": len(spares),
                "added_fill": len(added) - len(spares)}
    failures = []
    for kind in kinds:
        if kind["placed"] != kind["expected"] or kind["wrong_master"]:
            failures.append("%s: %d placed of %d" % (kind["kind"], kind["placed"], kind["expected"]))
    if len(ties) != result["count"]:
        failures.append("%d ties for %d clusters" % (len(ties), result["count"]))
    for kind in kinds:
        print("%-6s %3d placed, farthest point of the region %.1f um away" % (kind["kind"], kind["placed"], kind["reach"]))
    print("ties %d, largest distance of a spare from its cluster site %.1f um" % (len(ties), spread))
    print("top region utilization %.2f%% before, %.2f%% after (%.2f%% at placement before the spares)" % (
        before[0], after[0], placed))
    print("cells added %d: %d spares and ties, %d others" % (len(added), len(spares), len(added) - len(spares)))
    if args.spec:
        Path(args.spec).write_text(specification(result, measured))
    for failure in failures:
        print("FAIL %s" % failure)
    return 1 if failures else 0


# SPECIFICATION TEXT
KIND_NAMES = {
    "inv": "inverter", "nand2": "NAND2", "nor2": "NOR2", "nand4": "NAND4", "nor4": "NOR4", "aoi21": "AOI21",
    "oai21": "OAI21", "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2", "buf": "buffer", "dff": "flop",
}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return "\n".join(lines)


def specification(result, measured):
    mix = result["mix"]
    doubles = [KIND_NAMES[e["kind"]] for e in mix if e["count"] == 2]
    spread = {k["kind"]: k["reach"] for k in measured["kinds"]}
    gates = [spread[e["kind"]] for e in mix if e["kind"] != "dff"]
    utilization_before, _, free = measured["utilization_before"]
    utilization_after = measured["utilization_after"][0]
    spare_area = result["count"] * result["cluster_area"]
    units = result["units"]
    grid_extra = result["cover_sites"]
    weighted = result["count"] - result["grid_sites"] - grid_extra

    mix_rows = []
    for entry in mix:
        used = ", ".join("%s %s" % (family, "{:,}".format(n)) for family, n in entry["used"].items())
        mix_rows.append([KIND_NAMES[entry["kind"]], "``%s``" % entry["master"], str(entry["count"]),
                         "%.4f" % (entry["count"] * entry["area"]), used])
    mix_rows.append(["tie", "``%s``" % result["tie"], "1", "%.4f" % result["tie_area"], ""])
    mix_rows.append(["cluster", "", str(sum(e["count"] for e in mix) + 1), "%.4f" % result["cluster_area"], ""])
    unit_rows = [[u["unit"], "{:,}".format(u["registers"]), "%.0f, %.0f" % tuple(u["middle"]), str(u["extra"])]
                 for u in units]

    text = """Spare cells
~~~~~~~~~~~

The spare base is revision 2 in function. Its routed top carries {count} clusters
of spare cells, so that a later change can be made in the metal and via masks
alone. The mix and the count are derived from revision 2's routed top by
``eco/zero_price/spare_plan.py``.

The top's own logic, without fill, taps, memories and slices, is {cells}
cells of {logic_area} um2. The spares take 1% of that area, {budget} um2. A
cluster holds one cell of each kind that a small control fix takes (a
compare, a decode, an enable, a select) and one plain flop. The {doubles} come
twice, because nearly every fix uses them for polarity and for its last level.
Each kind is the LVT drive that the top uses most, so the SLVT share does not
grow. The kit has no four-input NAND or NOR of drive 1, so those are the
``xp75`` cells. Four-input gates are kept because a 32-bit zero test takes 11
of them and of two-input gates, against 31 two-input gates. The top has no
plain flop (all of its flops are scan flops), so the flop is the smallest one
that the flow allows. The XOR2 is taken over the XNOR2 because the top uses
more of it.

{mix_table}

With its TIELO a cluster takes {cluster_area} um2, so the budget gives {count}
clusters, {spare_area} um2 in all.

The clusters sit in the top's logic region, which is the union of its rows:
the south band, the centre column below the context memories and the strip
between them. The region leaves out the macros with their keep-outs, the
slices, the channels and the west strip, so no cluster lies over them. The
clusters stand on a square grid of {pitch:.0f} um, with the origin ({ox:.0f}, {oy:.0f}
um) that needs the fewest clusters. {grid} grid points lie in the region, and
{cover} more ({cover_sites}) bring every point of the region within
{cover_distance:.0f} um of a cluster site. The other {weighted} clusters go to the
control units in turn, each to the free point of a {half:.0f} um grid that has
the most of that unit's registers within {radius:.0f} um:

{unit_table}

Every other net keeps its wiring while the tie nets are routed, so each spare
takes the free site nearest its cluster's site where every pin on the tie has
a free M2 via site, and where the flop's own M2 keeps its spacing to other
wires. Measured on the final layout, every point of the region has each gate
kind within {gate_low:.1f} to {gate_high:.1f} um and a spare flop within
{dff:.1f} um. The flops need a clear M2 stretch, and the farthest spare lies
{spread:.1f} um from its cluster's site.

Each cluster's TIELO drives every input of its spares, the flop's clock and
data included, and every output is left open. No kind needs a high input to be
harmless, so no cluster has a TIEHI. Spares and ties are ``dont_touch``. They
are named ``spare_cNN_KIND`` (``_1`` and ``_2`` where a kind comes twice), the
tie ``spare_cNN_tie`` and its net ``spare_cNN_tielo``.

The spares add {spare_area} um2, {points:.2f} points of the top region's {free}
um2 of free area. On the routed top the region's utilization goes from
{before:.1f}% to {after:.1f}%. The floorplan's target is held on the placed
design, where the same area takes release 1.1's {placed:.1f}% to {placed_after:.1f}%.
""".format(
        count=result["count"], cells="{:,}".format(result["logic_cells"]), logic_area="{:,.1f}".format(result["logic_area"]),
        budget="%.1f" % result["budget"], doubles=", ".join(doubles[:-1]) + " and " + doubles[-1],
        mix_table=table(["Kind", "Cell", "Per cluster", "Area (um2)", "Top's cells of the family"], mix_rows),
        cluster_area="%.3f" % result["cluster_area"], spare_area="%.1f" % spare_area, pitch=result["pitch"],
        ox=result["origin"][0], oy=result["origin"][1], grid=result["grid_sites"], cover=grid_extra,
        cover_sites=" and ".join("at %.0f, %.0f um" % (c["x"], c["y"]) for c in result["clusters"] if c["source"] == "cover"),
        cover_distance=result["cover"], weighted=weighted, half=result["pitch"] / 2, radius=result["unit_radius"],
        unit_table=table(["Control unit", "Registers", "Middle (um)", "Clusters added"], unit_rows),
        gate_low=min(gates), gate_high=max(gates), dff=spread["dff"], spread=measured["spread"],
        points=100.0 * spare_area / free, free="{:,.0f}".format(free), before=utilization_before,
        after=utilization_after, placed=measured["utilization_placed"], placed_after=measured["utilization_placed"] + 100.0 * spare_area / free)
    return text


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan", help="mix, count and cluster sites from the start DEF")
    planning.add_argument("--def", dest="defin", required=True, help="routed top before the spares")
    planning.add_argument("--lef", nargs="+", required=True)
    planning.add_argument("--json", required=True, help="the derivation, for the report")
    planning.add_argument("--out", required=True, help="the plan that the layout script reads")
    measuring = commands.add_parser("measure", help="coverage and utilization of the placed spares")
    measuring.add_argument("--json", required=True)
    measuring.add_argument("--lef", nargs="+", required=True)
    measuring.add_argument("--start", required=True)
    measuring.add_argument("--final", required=True)
    measuring.add_argument("--placed", required=True, help="the placed top on which the floorplan target is held")
    measuring.add_argument("--spec", help="write the derivation as a section of the specification")
    args = parser.parse_args()
    return plan(args) if args.command == "plan" else measure(args)


if __name__ == "__main__":
    sys.exit(main())

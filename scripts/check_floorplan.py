#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

DESCRIPTION = "Hold the placed slice and top to the floorplan and scan targets of the specification."

# TARGETS
UTILIZATION = 63.0            # percent of each region's free area
UTILIZATION_BAND = 3.0        # points either way
CHANNEL_MAX = 12.0            # um between slices 0 and 1, 2 and 3
RATIO = 2.0                   # die width over height
RATIO_BAND = 0.1
KEEP_OUT = 2.0                # um free of cells around each macro
SLICE_CHAINS = 8
CHAINS = 40
SLICE_MACRO = "fakeram7_128x64"
CONTEXT_MACRO = "fakeram_256x128"
FIRST_STAGE = re.compile(r"\.first_q(\[|\$|$)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FACING_EAST = {"N", "FS"}     # pins on the macro's west edge face east only when mirrored
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print("%s %s" % ("ok  " if ok else "FAIL", text))
        if not ok:
            self.items.append(text)
        return ok


# LEF
def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# DEF
def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s" % (name, name), text, flags=re.S | re.M)
    if not match:
        return None
    return [record.strip() for record in match.group(2).split(";") if record.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    components = {}
    for record in section(text, "COMPONENTS") or []:
        words = record.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        components[unescape(words[1])] = {
            "master": words[2],
            "xy": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for record in section(text, "PINS") or []:
        words = record.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        net = re.search(r"\+\s+NET\s+(\S+)", record)
        pins[unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "net": unescape(net.group(1)) if net else None,
        }
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for record in section(text, "NETS") or []:
        name = unescape(record.split()[1])
        head = record.split("+")[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wire_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record))
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    special = set()
    for record in section(text, "SPECIALNETS") or []:
        special |= set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", record))
    design["special_layers"] = special
    design["blockages"] = [tuple(int(v) / scale for v in box) for box in re.findall(
        r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                      text, flags=re.M)
    design["rows"] = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
                      for x, y, count, _, step in rows]
    return design


# GEOMETRY
def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def core_box(design, row_height=0.27):
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


def standard_cells(design, macros):
    for name, component in design["components"].items():
        kind = macros[component["master"]]["class"]
        if kind.startswith("CORE") or kind.startswith("ENDCAP"):
            yield name, component


# SETTINGS OF THE FLOW
def flow_setting(path, variable):
    match = re.search(r"^set %s (\S+)" % variable, Path(path).read_text(), flags=re.M)
    if not match:
        raise ValueError("%s sets no %s" % (path, variable))
    return match.group(1)


def check_layers(failures, design, level, top_signal, top_supply):
    allowed = LAYERS[:LAYERS.index(top_signal) + 1]
    supply = LAYERS[:LAYERS.index(top_supply) + 1]
    setting = flow_setting("flow/%s/setup.tcl" % level, "max_layer")
    failures.check(setting == top_signal, "%s: the flow routes signals up to %s (%s)" % (level, setting, top_signal))
    failures.check(flow_setting("flow/%s/setup.tcl" % level, "min_layer") in allowed,
                   "%s: the lowest signal layer lies in %s-%s" % (level, allowed[0], allowed[-1]))
    high = sorted(layer for layer in design["wire_layers"] if layer not in allowed)
    failures.check(not high, "%s: signal wires only on M1-%s%s" % (level, top_signal, " (found %s)" % high if high else ""))
    pins = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] and pin["layer"] not in allowed})
    failures.check(not pins, "%s: signal pins only on M1-%s%s" % (level, top_signal, " (found %s)" % pins if pins else ""))
    grid = sorted(layer for layer in design["special_layers"] if layer.startswith("M") and layer not in supply)
    failures.check(not grid, "%s: supply grid only on M1-%s%s" % (level, top_supply, " (found %s)" % grid if grid else ""))
    if top_supply != top_signal:
        power_only = [layer for layer in supply if layer not in allowed]
        used = [layer for layer in power_only if layer in design["special_layers"]]
        failures.check(used == power_only, "%s: %s carry the supply grid" % (level, "-".join(power_only)))


def check_keep_outs(failures, design, macros, macro_names, level):
    boxes = [box_of(design["components"][name], macros) for name in macro_names]
    intruders = [name for name, cell in standard_cells(design, macros)
                 if cell["xy"] and any(overlap(box_of(cell, macros), grow(box, KEEP_OUT - 0.001)) > 0 for box in boxes)]
    failures.check(not intruders, "%s: no cell within %.0f um of a macro (%d found%s)" % (
        level, KEEP_OUT, len(intruders), ", such as %s" % intruders[0] if intruders else ""))


def check_placed(failures, design, level):
    unplaced = [name for name, cell in design["components"].items() if cell["xy"] is None]
    failures.check(not unplaced, "%s: every instance placed (%d not)" % (level, len(unplaced)))


# SCAN CHAINS
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def output_net(self, inst):
        pins = self.macros[self.master(inst)]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return self.pin_net.get((inst, outputs[0])) if len(outputs) == 1 else None

    def is_input(self, inst, pin):
        return self.macros[self.master(inst)]["pins"].get(pin) == "INPUT"

    def next_stops(self, net, stops):
        """Chain elements that a net reaches, through buffers and inverters."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    if pin in stops:
                        found.append(("port", pin))
                    continue
                master = self.master(inst)
                if not self.is_input(inst, pin):
                    continue
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst))
                elif master == "lattice_slice" and pin.startswith("scan_in"):
                    found.append(("slice", (inst, pin)))
                elif BUFFER.match(master):
                    todo.append(self.output_net(inst))
        return found


def trace_chains(failures, design, macros, level, ports, slice_lengths=None, spare_prefix=None):
    """Follow each chain from scan_in[k] to scan_out[k]; return the flop count of each."""
    netlist = Netlist(design, macros)
    scan_outs = {"scan_out[%d]" % k for k in ports}
    lengths = {}
    faults = []
    on_chain = set()
    for k in ports:
        net = design["pins"].get("scan_in[%d]" % k, {}).get("net")
        count = 0
        last = None
        while True:
            stops = netlist.next_stops(net, scan_outs)
            if len(stops) != 1:
                faults.append("chain %d reaches %d next elements after %d flops" % (k, len(stops), count))
                break
            kind, what = stops[0]
            if kind == "port":
                if what == "scan_out[%d]" % k:
                    lengths[k] = count
                else:
                    faults.append("chain %d ends at %s" % (k, what))
                break
            if kind == "flop":
                if what in on_chain:
                    faults.append("chain %d meets %s twice" % (k, what))
                    break
                on_chain.add(what)
                count += 1
                last = what
                net = netlist.pin_net.get((what, "QN"))
            else:
                if what in on_chain:
                    faults.append("chain %d meets %s.%s twice" % (k, what[0], what[1]))
                    break
                on_chain.add(what)
                inst, pin = what
                count += slice_lengths[pin.replace("scan_in", "")]
                last = None
                net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        if k in lengths and last is not None and FIRST_STAGE.search(last):
            faults.append("chain %d ends on the synchronizer's first stage %s" % (k, last))
    failures.check(not faults, "%s: chains %d to %d run from scan_in to scan_out%s" % (
        level, ports[0], ports[-1], "; " + "; ".join(faults[:3]) if faults else ""))
    flops = {name for name, cell in design["components"].items() if cell["master"].startswith("SDFH")}
    plain = [name for name, cell in design["components"].items() if re.match(r"^(DFF|DHL|DLL)", cell["master"])]
    if spare_prefix:
        spares = [name for name in plain if name.startswith(spare_prefix)]
        plain = [name for name in plain if not name.startswith(spare_prefix)]
        check_spare_flops(failures, design, level, spares, spare_prefix)
    failures.check(not plain, "%s: every flop is a scan flop (%d are not)" % (level, len(plain)))
    missing = flops - on_chain
    failures.check(not missing, "%s: every scan flop is on a chain (%d are not%s)" % (
        level, len(missing), ", such as %s" % sorted(missing)[0] if missing else ""))
    slice_pins = {what for what in on_chain if isinstance(what, tuple)}
    return lengths, slice_pins


# SPARE FLOPS
# Spare flops stand on no chain and are counted apart. Each must have its
# clock pin on a tie cell's output, so that it never toggles and the clock
# tree does not reach it.
def check_spare_flops(failures, design, level, spares, prefix):
    masters = {name: cell["master"] for name, cell in design["components"].items()}
    loose = []
    for name in spares:
        clock_net = None
        for net, members in design["nets"].items():
            if (name, "CLK") in members:
                clock_net = net
                break
        drivers = [inst for inst, pin in design["nets"].get(clock_net, []) if masters.get(inst, "").startswith("TIELO")]
        if not drivers:
            loose.append(name)
    failures.check(spares and not loose, "%s: %d spare flops (%s*) off the chains, clock pins tied low (%d not)%s" % (
        level, len(spares), prefix, len(loose), ", such as %s" % sorted(loose)[0] if loose else ""))


def check_balance(failures, level, lengths, text):
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        failures.check(spread <= 1, "%s: %s chains balanced (%d to %d flops)" % (
            level, text, min(lengths.values()), max(lengths.values())))


def check_scan_enable(failures, design, macros, level):
    netlist = Netlist(design, macros)
    net = design["pins"].get("scan_en", {}).get("net")
    loads = design["nets"].get(net, [])
    failures.check(0 < len(loads) <= 16, "%s: scan_en drives a buffer tree (%d loads on the port's net)" % (level, len(loads)))
    reached = set()
    seen = set()
    todo = [net]
    while todo:
        net = todo.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or not netlist.is_input(inst, pin):
                continue
            if pin == "SE":
                reached.add(inst)
            elif BUFFER.match(netlist.master(inst)):
                todo.append(netlist.output_net(inst))
    flops = {name for name, cell in design["components"].items() if cell["master"].startswith("SDFH")}
    failures.check(flops <= reached, "%s: scan_en reaches every scan flop (%d of %d)" % (level, len(flops & reached), len(flops)))


# SLICE
def check_slice(failures, design, macros, chain_design):
    level = "lattice_slice"
    check_placed(failures, design, level)
    lx, ly, ux, uy = design["die"]
    core = core_box(design)
    banks = sorted(name for name, cell in design["components"].items() if cell["master"] == SLICE_MACRO)
    failures.check(len(banks) == 16, "%s: 16 node banks (%d)" % (level, len(banks)))

    # UTILIZATION
    bank_area = sum(area(box_of(design["components"][name], macros)) for name in banks)
    cell_area = sum(area(box_of(cell, macros)) for _, cell in standard_cells(design, macros))
    free = area(core) - bank_area
    utilization = 100.0 * cell_area / free
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
                   "%s: utilization %.1f%% (%.0f of %.0f um2), target %.0f%%" % (level, utilization, cell_area, free, UTILIZATION))

    # BANK COLUMNS
    middle = (lx + ux) / 2
    outward = []
    for name in banks:
        bank = design["components"][name]
        box = box_of(bank, macros)
        west = (box[0] + box[2]) / 2 < middle
        if bank["orient"] not in (("FN", "S") if west else ("N", "FS")):
            outward.append("%s %s" % (name, bank["orient"]))
    failures.check(not outward, "%s: both bank columns face inward (%d banks do not%s)" % (
        level, len(outward), ", such as %s" % outward[0] if outward else ""))
    check_keep_outs(failures, design, macros, banks, level)

    # PINS
    off = sorted(name for name, pin in design["pins"].items()
                 if pin["xy"] and not (name in ("VDD", "VSS") or abs(pin["xy"][1] - ly) < 0.5))
    failures.check(not off, "%s: every signal pin on the south edge (%d not%s)" % (level, len(off), ", such as %s" % off[0] if off else ""))

    check_layers(failures, design, level, "M6", "M6")

    # SCAN
    lengths, _ = trace_chains(failures, chain_design, macros, level, range(SLICE_CHAINS))
    failures.check(len(lengths) == SLICE_CHAINS, "%s: %d chains traced" % (level, len(lengths)))
    check_balance(failures, level, lengths, "the")
    check_scan_enable(failures, chain_design, macros, level)
    return {"[%d]" % k: n for k, n in lengths.items()}


# TOP
def check_top(failures, design, macros, slice_lengths, south_order, chain_design, spare_prefix=None):
    level = "ivs_engine"
    check_placed(failures, design, level)
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    failures.check(abs(width / height - RATIO) <= RATIO_BAND, "%s: outline %.1f x %.1f um, ratio %.3f" % (level, width, height, width / height))
    core = core_box(design)

    # SLICES
    slices = {}
    for index in range(4):
        name = "u_slice%d" % index
        if failures.check(name in design["components"], "%s: %s present" % (level, name)):
            slices[index] = design["components"][name]
    if len(slices) != 4:
        return
    boxes = {index: box_of(cell, macros) for index, cell in slices.items()}
    failures.check(all(boxes[i][2] <= boxes[i + 1][0] for i in range(3)), "%s: u_slice0 to u_slice3 stand west to east" % level)
    failures.check(all(uy - boxes[i][3] <= 5.0 for i in range(4)), "%s: the slices stand along the north edge" % level)
    for index in range(4):
        wanted = "FN" if index >= 2 else "N"
        failures.check(slices[index]["orient"] == wanted, "%s: u_slice%d orientation %s (%s)" % (level, index, slices[index]["orient"], wanted))
    channels = []
    for west, east in ((0, 1), (2, 3)):
        gap = boxes[east][0] - boxes[west][2]
        failures.check(0 < gap <= CHANNEL_MAX, "%s: channel between u_slice%d and u_slice%d is %.2f um" % (level, west, east, gap))
        channel = (boxes[west][2], max(boxes[west][1], boxes[east][1]), boxes[east][0], min(boxes[west][3], boxes[east][3]))
        channels.append(channel)
        covered = sum(overlap(channel, block) for block in design["blockages"])
        failures.check(covered >= 0.99 * area(channel), "%s: the channel between u_slice%d and u_slice%d is a keep-out" % (level, west, east))
        inside = [name for name, cell in standard_cells(design, macros) if overlap(box_of(cell, macros), channel) > 0]
        failures.check(not inside, "%s: no cell in the channel between u_slice%d and u_slice%d (%d)" % (level, west, east, len(inside)))
    column = (boxes[1][2], boxes[1][1], boxes[2][0], boxes[1][3])

    # CONTEXT MEMORIES
    contexts = sorted(name for name, cell in design["components"].items() if cell["master"] == CONTEXT_MACRO)
    failures.check(len(contexts) == 4, "%s: 4 context memories (%d)" % (level, len(contexts)))
    middle = (column[0] + column[2]) / 2
    for name in contexts:
        cell = design["components"][name]
        box = box_of(cell, macros)
        failures.check(box[0] >= column[0] - 0.01 and box[2] <= column[2] + 0.01, "%s: %s stands in the centre column" % (level, name))
        west = (box[0] + box[2]) / 2 < middle
        faces = cell["orient"] in (("FN", "S") if west else ("N", "FS"))
        failures.check(faces, "%s: %s faces the column's middle (%s)" % (level, name, cell["orient"]))
    check_keep_outs(failures, design, macros, contexts + ["u_slice%d" % i for i in range(4)], level)

    # UTILIZATION
    region = area(core) - sum(overlap(core, box) for box in boxes.values()) - sum(overlap(core, c) for c in channels)
    context_area = sum(area(box_of(design["components"][name], macros)) for name in contexts)
    cell_area = sum(area(box_of(cell, macros)) for _, cell in standard_cells(design, macros))
    free = region - context_area
    utilization = 100.0 * cell_area / free
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
                   "%s: top region utilization %.1f%% (%.0f of %.0f um2), target %.0f%%" % (level, utilization, cell_area, free, UTILIZATION))

    # Spares come after placement, so their area is added to the placed cells'.
    if spare_prefix:
        spare_area = sum(area(box_of(cell, macros)) for name, cell in standard_cells(chain_design, macros) if name.startswith(spare_prefix))
        with_spares = 100.0 * (cell_area + spare_area) / free
        failures.check(spare_area > 0 and abs(with_spares - UTILIZATION) <= UTILIZATION_BAND,
                       "%s: top region utilization with spares %.1f%% (%.0f um2 of spares and ties), target %.0f%%" % (
                           level, with_spares, spare_area, UTILIZATION))

    # PINS
    pins = design["pins"]
    missing = [name for name in south_order if name not in pins or pins[name]["xy"] is None]
    failures.check(not missing, "%s: every pin of the south order is placed (%d missing)" % (level, len(missing)))
    if not missing:
        on_south = [name for name in south_order if abs(pins[name]["xy"][1] - ly) < 0.5]
        failures.check(len(on_south) == len(south_order), "%s: the %d ordered pins stand on the south edge" % (level, len(south_order)))
        xs = [pins[name]["xy"][0] for name in south_order]
        failures.check(all(a < b for a, b in zip(xs, xs[1:])), "%s: the south pins follow the committed order west to east" % level)
        clock_x = pins["core_clk"]["xy"][0]
        failures.check(column[0] <= clock_x <= column[2], "%s: core_clk enters below the centre column (x %.1f)" % (level, clock_x))
    west = [name for name in pins if name.startswith(("apb_p", "apb_rst", "scan_"))]
    off = [name for name in west if not (pins[name]["xy"] and abs(pins[name]["xy"][0] - lx) < 0.5)]
    failures.check(west and not off, "%s: APB and scan pins on the west edge (%d of %d not)" % (level, len(off), len(west)))
    others = [name for name in pins if name not in south_order and name not in west and name not in ("VDD", "VSS")]
    failures.check(not others, "%s: no other signal pins (%s)" % (level, others))

    check_layers(failures, design, level, "M7", "M9")

    # SCAN
    # Every chain starts and ends at the top's ports. A slice chain counts with
    # its own length, and every core_clk chain of both levels must hold the
    # same count within one flop. The last chain holds the apb_clk flops.
    lengths, slice_pins = trace_chains(failures, chain_design, macros, level, range(CHAINS), slice_lengths, spare_prefix)
    failures.check(len(lengths) == CHAINS, "%s: %d chains traced" % (level, len(lengths)))
    slices = [name for name, cell in design["components"].items() if cell["master"] == "lattice_slice"]
    failures.check(len(slice_pins) == len(slices) * SLICE_CHAINS,
                   "%s: every slice chain lies on a top chain (%d of %d)" % (level, len(slice_pins), len(slices) * SLICE_CHAINS))
    core_chains = {k: n for k, n in lengths.items() if k != CHAINS - 1}
    check_balance(failures, level, core_chains, "core_clk")
    check_scan_enable(failures, chain_design, macros, level)
    print("scan chains: %s, slices %s" % (sorted(set(lengths.values())), sorted(set(slice_lengths.values()))))


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--slice", type=Path, required=True, help="placed DEF of lattice_slice")
    parser.add_argument("--top", type=Path, required=True, help="placed DEF of ivs_engine")
    parser.add_argument("--slice-chains", type=Path, help="DEF of lattice_slice whose scan chains are checked (the placed one if not given)")
    parser.add_argument("--top-chains", type=Path, help="DEF of ivs_engine whose scan chains are checked (the placed one if not given)")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--slice-lef", type=Path, default=Path("build/lattice_slice/views/lattice_slice.lef"))
    parser.add_argument("--south-pins", type=Path, default=Path("flow/ivs_engine/south_pins.txt"))
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of the top's spare cells, whose flops stand on no chain")
    args = parser.parse_args()

    failures = Failures()
    try:
        lefs = [args.platform / "lef" / name for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
        lefs += [args.kit / "lef" / ("%s.lef" % name) for name in (SLICE_MACRO, CONTEXT_MACRO)]
        lefs.append(args.slice_lef)
        macros = read_lef(lefs)
        south_order = args.south_pins.read_text().split()
        slice_design = read_def(args.slice)
        top_design = read_def(args.top)
        slice_chains = read_def(args.slice_chains) if args.slice_chains else slice_design
        top_chains = read_def(args.top_chains) if args.top_chains else top_design
        for design, path in ((slice_design, args.slice), (top_design, args.top),
                             (slice_chains, args.slice_chains), (top_chains, args.top_chains)):
            unknown = sorted({cell["master"] for cell in design["components"].values()} - set(macros))
            if unknown:
                raise ValueError("%s uses masters without a LEF: %s" % (path, unknown[:5]))
        slice_lengths = check_slice(failures, slice_design, macros, slice_chains)
        check_top(failures, top_design, macros, slice_lengths, south_order, top_chains, args.spares)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.check(False, "cannot be checked: %s: %s" % (type(error).__name__, error))

    print("floorplan and scan: %s (%d failed)" % ("FAIL" if failures.items else "PASS", len(failures.items)))
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()

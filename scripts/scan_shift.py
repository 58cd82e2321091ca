#!/usr/bin/env python3
import argparse
import gzip
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESCRIPTION = "Shift a pseudo-random pattern through every scan chain of a stitched netlist in Verilator."

SHIFT_PERIOD_NS = 10           # scan shift at 100 MHz
EXTRA_CYCLES = 512             # bits checked at the output of the longest chain, beyond its length
SHOWN_ERRORS = 5               # mismatches printed per chain


class Failure(Exception):
    pass


# NETLIST
# The netlists are the structural Verilog that OpenROAD writes: one module, one
# instance per statement, every connection a named pin on one net or, for a bus
# pin, a concatenation with its most significant bit first.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(),;.:\[\]{}]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # name -> (direction, width)
        self.order = []
        self.instances = []        # (master, name, {pin: net})

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width == 0:
            return [port]
        return ["%s[%d]" % (port, bit) for bit in range(width)]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for statement in statements(text):
        words = TOKEN.findall(statement)
        if not words:
            continue
        if words[0] == "module":
            module = Module(net_name(words[1]))
            modules[module.name] = module
        elif words[0] in ("input", "output", "inout"):
            width = 0
            names = words[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    module.ports[net_name(name)] = (words[0], width)
                    module.order.append(net_name(name))
        elif words[0] in ("wire", "endmodule", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            raise Failure("%s: assign statements are not read: %s" % (path, statement.strip()[:80]))
        else:
            master, name = words[0], net_name(words[1])
            pins = {}
            index = 3
            while index < len(words):
                if words[index] != ".":
                    index += 1
                    continue
                pin = net_name(words[index + 1])
                index += 3
                if words[index] == "{":
                    # A bus pin, most significant bit first.
                    bits = []
                    index += 1
                    while words[index] != "}":
                        if words[index] != ",":
                            bits.append(words[index])
                        index += 1
                    for position, net in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - position)] = net
                    index += 2
                elif words[index] == ")":
                    index += 1
                else:
                    pins[pin] = words[index]
                    if words[index + 1] != ")":
                        raise Failure("%s: connection of %s.%s is not a single net" % (path, name, pin))
                    index += 2
            module.instances.append((master, name, pins))
    return modules


def statements(text):
    start = 0
    escaped = False
    for index, char in enumerate(text):
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        elif char == ";" and not escaped:
            yield text[start:index]
            start = index + 1
        elif text.startswith("endmodule", index) and not escaped and (index == 0 or text[index - 1].isspace()):
            yield text[start:index]
            yield "endmodule"
            start = index + len("endmodule")


# LIBERTY
# Only what the trace needs: each cell's pin directions and output functions,
# and its flip-flop's next state.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function
        self.flop = None           # (state, inverted state, next_state)
        self.clock = None          # pin that clocks the flop
        self.gate_enable = None    # functional enable of an integrated clock gate


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            cell = Cell(match.group(1))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                if re.search(r"\bclock_gate_enable_pin\s*:\s*true", pin_body):
                    cell.gate_enable = pin.group(1)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = group_body(body, flop.end())
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", flop_body)
                clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", flop_body)
                cell.flop = (flop.group(1), flop.group(2), next_state.group(1) if next_state else None)
                cell.clock = clocked_on.group(1) if clocked_on else None
            cells[cell.name] = cell
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value = value != both()
            else:
                value = both() or value
        return value

    return either()


def classify(cell):
    """('buffer' | 'inverter', input, output) for a one-input one-output cell, else None."""
    if cell is None or cell.flop or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    (output, function), = cell.outputs.items()
    if function is None:
        return None
    pin = cell.inputs[0]
    low = evaluate(function, {pin: False})
    high = evaluate(function, {pin: True})
    if (low, high) == (False, True):
        return ("buffer", pin, output)
    if (low, high) == (True, False):
        return ("inverter", pin, output)
    return None


def scan_flop(cell):
    """(inverts, output pin) of a scan flop in shift mode, else None."""
    if cell is None or cell.flop is None or not {"SI", "SE"} <= set(cell.inputs):
        return None
    state, inverted, next_state = cell.flop
    for output, function in cell.outputs.items():
        if function is None:
            continue
        shifted = []
        for scan_value in (False, True):
            stored = set()
            for data in (False, True):
                values = {pin: False for pin in cell.inputs}
                values.update({"SE": True, "SI": scan_value, "D": data})
                stored.add(evaluate(next_state, values))
            if len(stored) != 1:
                raise Failure("%s: shift mode does not ignore D" % cell.name)
            value = stored.pop()
            shifted.append(evaluate(function, {state: value, inverted: not value}))
        if shifted == [False, True]:
            return (False, output)
        if shifted == [True, False]:
            return (True, output)
    raise Failure("%s: no output follows SI" % cell.name)


# CHAINS
class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.length = 0
        self.inversions = 0
        self.flops = []


def trace_module(module, cells, summaries, scan_in, scan_out):
    """Every chain of a module from its scan inputs to its scan outputs."""
    loads = {}
    drivers = {}
    kinds = {}
    for master, name, pins in module.instances:
        cell = cells.get(master)
        kinds[name] = (master, cell)
        for pin, net in pins.items():
            if master in summaries:
                direction = module_direction(summaries[master]["module"], pin)
            elif cell is not None:
                direction = "output" if pin in cell.outputs else "input"
            else:
                direction = "input"
            if direction == "output":
                if net in drivers:
                    raise Failure("%s: net %s has two drivers" % (module.name, net))
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    pins_of = {name: pins for master, name, pins in module.instances}
    flop_kinds = {}
    for master, name, pins in module.instances:
        flop = scan_flop(cells.get(master))
        if flop is not None:
            flop_kinds[name] = flop

    out_bits = set(module.port_bits(scan_out))

    def next_hops(net):
        """Scan terminals reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            current, inversions, path = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_bits:
                found.append(("port", current, inversions, path))
            for name, pin in loads.get(current, []):
                master, cell = kinds[name]
                if name in flop_kinds and pin == "SI":
                    found.append(("flop", name, inversions, path))
                elif master in summaries and pin.startswith(scan_in + "["):
                    found.append(("block", (name, pin), inversions, path))
                else:
                    role = classify(cell)
                    if role is not None and pin == role[1]:
                        output_net = pins_of[name].get(role[2])
                        if output_net is not None:
                            stack.append((output_net, inversions + (role[0] == "inverter"), path + [name]))
        return found

    chains = []
    on_chain = {}
    for bit in module.port_bits(scan_in):
        chain = Chain(bit)
        net = bit
        while True:
            hops = next_hops(net)
            if len(hops) != 1:
                where = chain.flops[-1] if chain.flops else bit
                raise Failure("%s: chain from %s reaches %d scan terminals after %s (%d flops): %s" % (
                    module.name, bit, len(hops), where, chain.length,
                    ", ".join(str(hop[1]) for hop in hops[:4]) or "none"))
            kind, target, inversions, path = hops[0]
            chain.inversions += inversions
            if kind == "port":
                chain.scan_out = target
                break
            if kind == "flop":
                if target in on_chain:
                    raise Failure("%s: flop %s lies on the chains of %s and %s" % (
                        module.name, target, on_chain[target], bit))
                on_chain[target] = bit
                inverts, output = flop_kinds[target]
                chain.flops.append(target)
                chain.length += 1
                chain.inversions += inverts
                net = pins_of[target].get(output)
            else:
                block, pin = target
                master = kinds[block][0]
                inner = summaries[master]["chains"][pin]
                if (block, pin) in on_chain:
                    raise Failure("%s: %s.%s lies on two chains" % (module.name, block, pin))
                on_chain[(block, pin)] = bit
                chain.flops.append("%s.%s" % (block, pin))
                chain.length += inner.length
                chain.inversions += inner.inversions
                net = pins_of[block].get(inner.scan_out)
            if net is None:
                raise Failure("%s: chain from %s stops at an open output after %d flops" % (
                    module.name, bit, chain.length))
        chains.append(chain)

    loose = sorted(name for name in flop_kinds if name not in on_chain)
    if loose:
        raise Failure("%s: %d scan flops on no chain, such as %s" % (module.name, len(loose), ", ".join(loose[:3])))
    for master, name, pins in module.instances:
        if master in summaries:
            for pin in summaries[master]["chains"]:
                if pin in pins and (name, pin) not in on_chain:
                    raise Failure("%s: %s.%s is on no chain" % (module.name, name, pin))
    ends = [chain.scan_out for chain in chains]
    if len(set(ends)) != len(ends):
        raise Failure("%s: two chains end on one scan output" % module.name)
    return chains


# SHIFT CONE
# The simulation keeps what the scan paths, clocks and scan enables are built
# from. Flop data pins and the functional enables of clock gates are tied to
# zero, so that only scan_en can keep a flop shifting or a gated clock running.
def pin_direction(master, pin, cells, blocks, models):
    if master in blocks:
        return module_direction(blocks[master].module, pin)
    if master in cells:
        return "output" if pin in cells[master].outputs else "input"
    return models.get(master, {}).get(pin.split("[")[0], "input")


def prune(module, cells, blocks, models):
    """The module's shift cone: its instances, its tied pins and the input port bits it reads."""
    drivers = {}
    for number, (master, name, pins) in enumerate(module.instances):
        for pin, net in pins.items():
            if pin_direction(master, pin, cells, blocks, models) == "output":
                drivers[net] = number

    tied = set()
    kept = set()
    reads = set()
    pending = list(module.port_bits("scan_out"))

    def keep(number):
        if number in kept:
            return
        kept.add(number)
        master, name, pins = module.instances[number]
        cell = cells.get(master)
        for pin, net in pins.items():
            if pin_direction(master, pin, cells, blocks, models) == "output":
                continue
            if master in blocks and pin not in blocks[master].reads:
                tied.add((number, pin))
            elif cell is not None and cell.flop is not None and pin not in (cell.clock, "SI", "SE"):
                tied.add((number, pin))
            elif cell is not None and pin == cell.gate_enable:
                tied.add((number, pin))
            else:
                pending.append(net)

    for number, (master, name, pins) in enumerate(module.instances):
        if scan_flop(cells.get(master)) is not None:
            keep(number)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            keep(drivers[net])
        elif not re.match(r"\d*'", net):
            reads.add(net)
    return Cone(module, kept, tied, reads)


class Cone:
    def __init__(self, module, kept, tied, reads):
        self.module = module
        self.kept = kept
        self.tied = tied
        self.reads = reads         # input port bits, and pins of the module when it is a block

    def cells(self):
        return len(self.kept)

    def write(self, path, cells, blocks, models):
        module = self.module
        ports = set()
        lines = ["module %s (%s);" % (module.name, ", ".join(module.order))]
        for port in module.order:
            direction, width = module.ports[port]
            vector = "[%d:0] " % (width - 1) if width else ""
            lines.append(" %s %s%s;" % (direction, vector, port))
            ports.update(module.port_bits(port))
        body = []
        wires = set()
        spare = 0
        for number in sorted(self.kept):
            master, name, pins = module.instances[number]
            groups = {}
            for pin, net in pins.items():
                if (number, pin) in self.tied:
                    net = "1'b0"
                elif net not in ports and not re.match(r"\d*'", net):
                    wires.add(net)
                base, _, bit = pin.partition("[")
                groups.setdefault(base, {})[int(bit.rstrip("]")) if bit else None] = net
            connections = []
            for base, bits in groups.items():
                if None in bits:
                    connections.append(".%s(%s)" % (base, spaced(bits[None])))
                    continue
                elements = []
                for bit in range(max(bits), -1, -1):
                    if bit in bits:
                        elements.append(spaced(bits[bit]))
                    elif pin_direction(master, "%s[%d]" % (base, bit), cells, blocks, models) == "output":
                        spare += 1
                        wires.add("scan_open_%d" % spare)
                        elements.append("scan_open_%d" % spare)
                    else:
                        elements.append("1'b0")
                connections.append(".%s({%s})" % (base, ", ".join(elements)))
            body.append(" %s \\%s  (%s);" % (master, name, ", ".join(connections)))
        lines += [" wire %s;" % spaced(wire) for wire in sorted(wires)]
        lines += body
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def spaced(net):
    return net + " " if net.startswith("\\") else net


def model_ports(paths):
    """Port directions of the Verilog models, for macros that the shift cone may hold."""
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
            declared = {}
            for port in re.finditer(r"\b(input|output|inout)\b[^,;]*?(\w+)\s*(?=[,;)]|$)", match.group(2)):
                declared[port.group(2)] = port.group(1)
            ports[match.group(1)] = declared
    return ports


def module_direction(module, pin):
    port = pin.split("[")[0]
    if port not in module.ports:
        return "input"
    return module.ports[port][0]


# BUILD STEPS
def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Failure("%s failed (exit %d), log %s:\n  %s" % (command[0], result.returncode, log, "\n  ".join(tail)))


def def_to_verilog(def_path, lefs, out_dir):
    design = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                design = match.group(1)
                break
    if design is None:
        raise Failure("%s: no DESIGN statement" % def_path)
    netlist = out_dir / ("%s.v" % design)
    script = out_dir / ("%s_netlist.tcl" % design)
    lines = ["read_lef %s" % lef for lef in lefs]
    lines += ["read_def %s" % def_path, "write_verilog %s" % netlist]
    script.write_text("\n".join(lines) + "\n")
    run(["openroad", "-no_init", "-exit", str(script)], out_dir / ("%s_netlist.log" % design))
    return netlist


def cell_models(liberty, out_dir):
    models = out_dir / "cells.v"
    reads = " ".join("read_liberty -ignore_miss_func -ignore_miss_data_latch %s;" % path for path in liberty)
    run(["yosys", "-q", "-p", "%s write_verilog -noattr %s" % (reads, models)], out_dir / "cells.log")
    return models


def bench(top, chains, clocks, highs, scan_in, scan_out, cycles):
    connections = []
    wires = []
    for port in top.order:
        direction, width = top.ports[port]
        vector = "[%d:0] " % (width - 1) if width else ""
        if direction == "output":
            if port != scan_out:
                wires.append("  wire %s%s;" % (vector, port))
            connections.append("    .%s(%s)" % (port, port))
        elif port in clocks:
            connections.append("    .%s(clock)" % port)
        elif port == scan_in:
            connections.append("    .%s(scan_in)" % port)
        elif port in highs:
            connections.append("    .%s('1)" % port)
        else:
            connections.append("    .%s('0)" % port)

    in_width = top.ports[scan_in][1]
    out_width = top.ports[scan_out][1]
    index = lambda bit: int(bit.split("[")[1].rstrip("]"))
    table = lambda values: "'{%s}" % ", ".join(str(value) for value in values)
    return """`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = %(chains)d;
  localparam int CYCLES = %(cycles)d;
  localparam int IN_BIT [CHAINS] = %(in_bits)s;
  localparam int OUT_BIT [CHAINS] = %(out_bits)s;
  localparam int LENGTH [CHAINS] = %(lengths)s;
  localparam bit INVERT [CHAINS] = %(inverts)s;

  logic clock = 1'b0;
  logic [%(in_high)d:0] scan_in = '0;
  wire [%(out_high)d:0] scan_out;
%(wires)s

  %(top)s dut (
%(connections)s
  );

  always #(%(half)s) clock = ~clock;

  bit history [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];

  // Each bit enters between two rising edges and must leave its chain's output LENGTH edges later.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = history[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[OUT_BIT[chain]] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= %(shown)d)
              $display("chain %%0d: cycle %%0d, scan_out[%%0d] %%b, expected %%b", chain, cycle, OUT_BIT[chain],
                       scan_out[OUT_BIT[chain]], expected);
          end
        end
        history[chain][cycle] = 1'($urandom);
        scan_in[IN_BIT[chain]] = history[chain][cycle];
      end
    end
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("CHAIN %%0d scan_in[%%0d] scan_out[%%0d] length %%0d inverted %%0d checked %%0d errors %%0d", chain,
                 IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], INVERT[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] < %(extra)d)
          failed++;
      end
      if (failed == 0)
        $display("SCAN PASS");
      else
        $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
""" % {
        "chains": len(chains),
        "cycles": cycles,
        "in_bits": table(index(chain.scan_in) for chain in chains),
        "out_bits": table(index(chain.scan_out) for chain in chains),
        "lengths": table(chain.length for chain in chains),
        "inverts": table(chain.inversions % 2 for chain in chains),
        "in_high": in_width - 1,
        "out_high": out_width - 1,
        "wires": "\n".join(wires),
        "top": top.name,
        "connections": ",\n".join(connections),
        "half": SHIFT_PERIOD_NS / 2,
        "shown": SHOWN_ERRORS,
        "extra": EXTRA_CYCLES,
    }


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="placed DEF of the level or of a block inside it, written as Verilog first")
    parser.add_argument("--netlist", action="append", default=[], help="structural Verilog of the level or a block")
    parser.add_argument("--lef", action="append", default=[], help="LEF read before each DEF")
    parser.add_argument("--liberty", action="append", default=[], help="cell library, for functions and models")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a cell or macro")
    parser.add_argument("--clock", action="append", default=[], help="input driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at one; the rest are held at zero")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        netlists = [Path(path) for path in args.netlist]
        for def_path in args.defs:
            netlists.append(def_to_verilog(def_path, args.lef, args.out))
        modules = {}
        for path in netlists:
            modules.update(read_netlist(path))
        if args.top not in modules:
            raise Failure("no netlist holds module %s" % args.top)
        cells = read_liberty(args.liberty)

        # Blocks first, so that the level's trace can step through them.
        summaries = {}
        for name, module in modules.items():
            if name == args.top:
                continue
            chains = trace_module(module, cells, summaries, args.scan_in, args.scan_out)
            summaries[name] = {"module": module, "chains": {chain.scan_in: chain for chain in chains}}
            print("%s: %d chains of %s flops" % (name, len(chains), " ".join(str(chain.length) for chain in chains)))
        top = modules[args.top]
        chains = trace_module(top, cells, summaries, args.scan_in, args.scan_out)
        print("%s: %d chains of %s flops" % (top.name, len(chains), " ".join(str(chain.length) for chain in chains)))

        # Shift cones, blocks first, each written as a netlist of its own.
        models = model_ports(args.model)
        cones = {}
        pruned = []
        for name in [name for name in modules if name != args.top] + [args.top]:
            cone = prune(modules[name], cells, cones, models)
            cones[name] = cone
            path = args.out / ("%s_shift.v" % name)
            cone.write(path, cells, cones, models)
            pruned.append(path)
            print("%s: %d of %d instances in the shift cone, %d pins tied" % (
                name, cone.cells(), len(modules[name].instances), len(cone.tied)))

        # Every master needs a model; cells without pins (taps, fill) are never in the cone.
        library = cell_models(args.liberty, args.out)
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", library.read_text(), flags=re.M))
        defined |= set(models) | set(modules)
        for cone in cones.values():
            for number in cone.kept:
                master, name, pins = cone.module.instances[number]
                if master not in defined:
                    raise Failure("no model for %s (instance %s)" % (master, name))

        cycles = max(chain.length for chain in chains) + EXTRA_CYCLES
        tb = args.out / "scan_shift_tb.sv"
        tb.write_text(bench(top, chains, set(args.clock), set(args.high), args.scan_in, args.scan_out, cycles))

        build = args.out / "obj"
        if build.exists():
            shutil.rmtree(build)
        sources = [str(library)] + args.model + [str(path) for path in pruned] + [str(tb)]
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", "-O1", "-j", str(args.jobs),
             "--top-module", "scan_shift_tb", "--Mdir", str(build), "-o", "sim"] + sources,
            args.out / "build.log")
        run([str(build / "sim"), "+verilator+rand+reset+2", "+verilator+seed+1"], args.out / "run.log")
        log = (args.out / "run.log").read_text().splitlines()
        for line in log:
            if line.startswith(("chain ", "CHAIN ")):
                print(line)
        if "SCAN PASS" not in log or "SCAN FAIL" in log:
            raise Failure("%s: the shift simulation failed, log %s" % (top.name, args.out / "run.log"))
        print("%s: SCAN PASS, %d chains, %d shift cycles" % (top.name, len(chains), cycles))
    except (Failure, OSError) as failure:
        print("SCAN FAIL %s" % failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

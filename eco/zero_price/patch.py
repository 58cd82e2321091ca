#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'iteration_limit'))
from cones import prove, read_liberty  # noqa: E402

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fakeram|lattice_slice)')
SEARCH_LIMIT = 12   # widest support that the function search evaluates
TOP_LAYER = 4       # M4, the top layer of the patch's wiring


# LAYOUT
def unescape(name):
    return name.replace('\\', '')


def via_top(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r'(?i)via(\d)_?(\d)', name)
    return int(match.group(2)) if match else None


class Layout:
    """Cells, ports and nets of a routed DEF, with each net's highest metal."""

    def __init__(self, path):
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.top_layer = {}
        self.units = 1000
        vias = {}
        section = None
        entry = []
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith('UNITS DISTANCE MICRONS'):
                    self.units = int(text.split()[3])
                    continue
                if section is None:
                    for name in ('VIAS', 'COMPONENTS', 'PINS', 'NETS'):
                        if text.startswith(name + ' '):
                            section = name
                    continue
                if text.startswith('END ' + section):
                    if entry:
                        self.take(section, ' '.join(entry), vias)
                    section = None
                    entry = []
                    continue
                if text.startswith('- ') and entry:
                    self.take(section, ' '.join(entry), vias)
                    entry = []
                entry.append(text)
        if not self.components or not self.nets:
            raise SystemExit('patch: %s has no components or nets' % path)

    def take(self, section, text, vias):
        words = text.split()
        name = words[1]
        if section == 'VIAS':
            layers = [int(layer) for layer in re.findall(r'\bM(\d)\b', text)]
            if layers:
                vias[name] = max(layers)
        elif section == 'COMPONENTS':
            match = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', text)
            if match:
                self.components[name] = (words[2], int(match.group(1)), int(match.group(2)))
        elif section == 'PINS':
            net = re.search(r'\+ NET (\S+)', text).group(1)
            direction = re.search(r'\+ DIRECTION (\w+)', text)
            self.ports[name] = (net, direction.group(1).lower() if direction else None)
        elif section == 'NETS':
            head = text.split(' + ', 1)[0]
            pins = re.findall(r'\( (\S+) (\S+) \)', head)
            self.nets[name] = pins
            top = 0
            if ' + ROUTED ' in text or ' + FIXED ' in text or ' + COVER ' in text:
                wiring = re.split(r' \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ', text, 1)[1]
                for segment in re.split(r'\bNEW\b', wiring):
                    tokens = segment.split()
                    if not tokens:
                        continue
                    layer = re.match(r'M(\d)$', tokens[0])
                    if layer:
                        top = max(top, int(layer.group(1)))
                    for token in tokens[1:]:
                        if re.match(r'(?i)via', token):
                            level = via_top(token, vias)
                            if level:
                                top = max(top, level)
            self.top_layer[name] = top


# NETLIST
class Netlist:
    def __init__(self, layout, liberty):
        self.layout = layout
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        self.pins_of = {}
        self.registers = {}
        for name, (master, _, _) in layout.components.items():
            if SEQUENTIAL.match(master):
                self.registers[re.sub(r'\$_\w+_$', '', unescape(name))] = name
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                if inst == 'PIN':
                    if layout.ports.get(pin, (None, None))[1] == 'input':
                        self.driver[net] = ('PIN', pin)
                    continue
                master = layout.components[inst][0]
                self.pins_of.setdefault(inst, {})[pin] = net
                if self.direction(master, pin) == 'output':
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.supports = {}

    def direction(self, master, pin):
        pins = self.liberty.get(master, {})
        entry = pins.get(pin) or pins.get(pin.split('[')[0])
        if entry is None:
            raise SystemExit('patch: no Liberty direction for %s/%s' % (master, pin))
        return entry[0]

    def function(self, master, pin):
        return self.liberty[master][pin][1]

    def inputs(self, master):
        return sorted(pin for pin, (direction, _) in self.liberty[master].items() if direction == 'input')

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            raise SystemExit('patch: net %s has no driver' % net)
        inst, pin = source
        if inst == 'PIN':
            return 'port:' + pin
        master = self.layout.components[inst][0]
        if SEQUENTIAL.match(master):
            return 'pin:%s/%s' % (re.sub(r'\$_\w+_$', '', unescape(inst)), pin)
        return None

    def support(self, net):
        """Registers and ports behind a net, or None past SEARCH_LIMIT."""
        stack = [net]
        expanded = set()
        while stack:
            current = stack.pop()
            if current in self.supports:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset([leaf])
                continue
            inst, _ = self.driver[current]
            master = self.layout.components[inst][0]
            pending = [self.pins_of[inst][pin] for pin in self.inputs(master)
                       if self.pins_of[inst].get(pin) not in self.supports]
            if pending and current not in expanded:
                expanded.add(current)
                stack.append(current)
                stack.extend(pending)
                continue
            result = frozenset()
            for pin in self.inputs(master):
                part = self.supports.get(self.pins_of[inst].get(pin), frozenset())
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > SEARCH_LIMIT:
                    result = None
                    break
            self.supports[current] = result
        return self.supports[net]

    def evaluate(self, net, values, mask, memo):
        """Bit-parallel value of a net from values of its leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = values[leaf]
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master = self.layout.components[inst][0]
            operands = {name: self.pins_of[inst].get(name) for name in self.inputs(master)}
            pending = [other for other in operands.values() if other not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = apply(self.function(master, pin), {name: memo[other] for name, other in operands.items()}, mask)
            stack.pop()
        return memo[net]

    def location(self, inst):
        if inst == 'PIN':
            return None
        _, x, y = self.layout.components[inst]
        return (x, y)


def apply(function, operands, mask):
    expression = re.sub(r'\b1\b', 'MASK', function).replace('!', '~').replace('*', '&').replace('+', '|')
    return eval(expression, {'MASK': mask}, dict(operands)) & mask


def patterns(leaves):
    """Every assignment of the leaves, one bit of an integer per assignment."""
    mask = (1 << (1 << len(leaves))) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        value = 0
        for assignment in range(1 << len(leaves)):
            if (assignment >> index) & 1:
                value |= 1 << assignment
        values[leaf] = value
    return values, mask


def find_function(netlist, leaves, truth):
    """Nets whose function over the leaves is truth(assignment), by polarity."""
    values, mask = patterns(leaves)
    target = 0
    for assignment in range(1 << len(leaves)):
        bits = {leaf: (assignment >> index) & 1 for index, leaf in enumerate(leaves)}
        if truth(bits):
            target |= 1 << assignment
    found = {True: [], False: []}
    for net in netlist.driver:
        support = netlist.support(net)
        if not support or not support <= set(leaves):
            continue
        value = netlist.evaluate(net, values, mask, {})
        if value == target:
            found[True].append(net)
        elif value == target ^ mask:
            found[False].append(net)
    return found


# GATE KINDS
def kind_function(kind, operands, mask=1):
    """Reference function of a gate kind, bit-parallel, over pins named as in the kit."""
    values = list(operands.values())
    if kind == 'INV':
        return mask ^ operands['A']
    if kind == 'BUF':
        return operands['A']
    if kind in ('NAND2', 'NAND3', 'NAND4'):
        result = mask
        for value in values:
            result &= value
        return mask ^ result
    if kind in ('NOR2', 'NOR3', 'NOR4'):
        result = 0
        for value in values:
            result |= value
        return mask ^ result
    if kind == 'AOI21':
        return mask ^ ((operands['A1'] & operands['A2']) | operands['B'])
    if kind == 'OAI21':
        return mask ^ ((operands['A1'] | operands['A2']) & operands['B'])
    if kind == 'AOI22':
        return mask ^ ((operands['A1'] & operands['A2']) | (operands['B1'] & operands['B2']))
    if kind == 'OAI22':
        return mask ^ ((operands['A1'] | operands['A2']) & (operands['B1'] | operands['B2']))
    if kind == 'XOR2':
        return operands['A'] ^ operands['B']
    if kind == 'XNOR2':
        return mask ^ operands['A'] ^ operands['B']
    raise SystemExit('patch: no gate kind %s' % kind)


def master_kind(master):
    match = re.match(r'^(INV|BUF|NAND[234]|NOR[234]|AOI21|OAI21|AOI22|OAI22|XOR2|XNOR2)x', master)
    return match.group(1) if match else None


def check_master(netlist, master, kind):
    """The master's Liberty function equals the kind's, pin by pin."""
    inputs = netlist.inputs(master)
    outputs = [pin for pin, (direction, _) in netlist.liberty[master].items() if direction == 'output']
    if len(outputs) != 1:
        raise SystemExit('patch: %s has %d outputs' % (master, len(outputs)))
    values, mask = patterns(inputs)
    if apply(netlist.function(master, outputs[0]), values, mask) != kind_function(kind, values, mask):
        raise SystemExit('patch: %s does not compute %s over %s' % (master, kind, ' '.join(inputs)))
    return inputs, outputs[0]


# PROOF OF A CHANGE
# A change is proved on the combinational cone of its nets, cut at registers
# and ports, as revision 2's cone search proves its points: each claim is a
# miter output, and a SAT sweep must reduce it to constant zero. A claim that
# the sweep leaves open counts as false.
KIND_EXPRESSIONS = {
    'INV': '~A', 'BUF': 'A', 'NAND2': '~(A & B)', 'NAND3': '~(A & B & C)', 'NAND4': '~(A & B & C & D)',
    'NOR2': '~(A | B)', 'NOR3': '~(A | B | C)', 'NOR4': '~(A | B | C | D)',
    'AOI21': '~((A1 & A2) | B)', 'OAI21': '~((A1 | A2) & B)',
    'AOI22': '~((A1 & A2) | (B1 & B2))', 'OAI22': '~((A1 | A2) & (B1 | B2))',
    'XOR2': '(A ^ B)', 'XNOR2': '~(A ^ B)',
}


def identifier(text):
    return '\\' + text.replace(' ', '_') + ' '


def substitute(expression, operands):
    return re.sub(r'[A-Za-z_]\w*', lambda match: '(%s)' % operands[match.group(0)], expression)


class Miter:
    def __init__(self, netlist, work):
        self.netlist = netlist
        self.work = work
        self.inputs = set()
        self.assigns = {}
        self.claims = {}

    def net(self, name):
        """Verilog signal of an existing net, with its cone added."""
        stack = [name]
        while stack:
            net = stack.pop()
            signal = identifier('n.' + net)
            if signal in self.assigns or signal in self.inputs:
                continue
            leaf = self.netlist.leaf(net)
            if leaf is not None:
                self.inputs.add(signal)
                continue
            inst, pin = self.netlist.driver[net]
            master = self.netlist.layout.components[inst][0]
            function = re.sub(r'\b1\b', "1'b1", re.sub(r'\b0\b', "1'b0", self.netlist.function(master, pin)))
            function = function.replace('!', '~').replace('*', '&').replace('+', '|')
            inputs = {other: self.netlist.pins_of[inst][other] for other in self.netlist.inputs(master)}
            self.assigns[signal] = substitute(function, {other: identifier('n.' + source)
                                                         for other, source in inputs.items()})
            stack.extend(inputs.values())
        return identifier('n.' + name)

    def cell(self, inst, moved=None):
        """An existing cell's output expression, with one input pin on another signal."""
        master = self.netlist.layout.components[inst][0]
        output = [pin for pin in self.netlist.pins_of[inst] if self.netlist.direction(master, pin) == 'output'][0]
        function = self.netlist.function(master, output).replace('!', '~').replace('*', '&').replace('+', '|')
        operands = {pin: self.net(self.netlist.pins_of[inst][pin]) for pin in self.netlist.inputs(master)}
        if moved:
            operands[moved[0]] = moved[1]
        return substitute(function, operands)

    def wire(self, name, expression):
        signal = identifier('w.' + name)
        self.assigns[signal] = expression
        return signal

    def claim(self, name, left, right):
        """Left equals right, for every value of the registers and ports."""
        self.claims[name] = '(%s) ^ (%s)' % (left, right)

    def prove(self, label, conflicts=20000):
        """The claims that the sweep proves."""
        if not self.claims:
            return set()
        os.makedirs(self.work, exist_ok=True)
        path = os.path.join(self.work, '%s.v' % label)
        outputs = {identifier('diff:' + name): expression for name, expression in self.claims.items()}
        with open(path, 'w') as handle:
            handle.write('module miter (%s);\n' % ', '.join(sorted(self.inputs) + sorted(outputs)))
            for signal in sorted(self.inputs):
                handle.write('  input %s;\n' % signal)
            for signal in sorted(outputs):
                handle.write('  output %s;\n' % signal)
            for signal in sorted(self.assigns):
                handle.write('  wire %s;\n' % signal)
            for signal, expression in sorted(self.assigns.items()):
                handle.write('  assign %s = %s;\n' % (signal, expression))
            for signal, expression in sorted(outputs.items()):
                handle.write('  assign %s = %s;\n' % (signal, expression))
            handle.write('endmodule\n')
        work = os.path.join(self.work, label)
        os.makedirs(work, exist_ok=True)
        open_claims = prove(work, path, conflicts)
        proved = set(self.claims) - open_claims
        self.claims = {}
        return proved


def depth(netlist, net, memo):
    """Cells on the longest path from a register or port to the net."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if netlist.leaf(current) is not None:
            memo[current] = 0
            stack.pop()
            continue
        inst, _ = netlist.driver[current]
        master = netlist.layout.components[inst][0]
        inputs = [netlist.pins_of[inst][pin] for pin in netlist.inputs(master)]
        pending = [other for other in inputs if other not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = 1 + max(memo[other] for other in inputs)
        stack.pop()
    return memo[net]


# RECIPES
# A recipe states the new D of its point over existing nets, and the changes
# that can make it at one pin: at the flop's D itself, or at an input of the
# cell that drives D where the miter proves that the change there gives the
# same new D. The pin whose net has the fewest cells behind it is taken, so
# that the patch lengthens an early input of D rather than D, among nets
# without wiring above M4, since the net that leaves the pin is routed again.
# A gate is a role, a kind, its inputs (the kit's pin names, or positions for
# the NAND and NOR kinds, mapped to an existing net or an earlier gate's
# output) and its new output net.
class Patch:
    def __init__(self, miter):
        self.miter = miter
        self.gates = []
        self.moves = []
        self.inputs = []
        self.checks = []
        self.cuts = []

    def gate(self, role, kind, inputs):
        output = 'eco2_%s' % role
        self.gates.append({'role': role, 'kind': kind, 'inputs': inputs, 'output': output})
        return output


def buffered_copies(netlist, net):
    """The net and every net that buffers of it drive, through any depth."""
    copies = [net]
    for current in copies:
        for inst, pin in netlist.loads.get(current, []):
            master = netlist.layout.components[inst][0]
            outputs = [other for other in netlist.pins_of[inst] if netlist.direction(master, other) == 'output']
            if len(outputs) == 1 and netlist.function(master, outputs[0]) in (pin, '(%s)' % pin):
                copies.append(netlist.pins_of[inst][outputs[0]])
    return copies


def nearest_net(netlist, candidates, place):
    """The candidate with a pin nearest to place, nets without wiring above M4 first."""
    def cost(net):
        pins = [netlist.driver[net]] + netlist.loads.get(net, [])
        distance = min(abs(x - place[0]) + abs(y - place[1])
                       for x, y in (netlist.location(inst) for inst, _ in pins if inst != 'PIN'))
        return (netlist.layout.top_layer.get(net, 0) > TOP_LAYER, distance, net)
    return min(candidates, key=cost)


def changed_register(netlist, point):
    register, pin = point.rsplit('/', 1)
    if register not in netlist.registers:
        raise SystemExit('patch: no register %s in the spare base' % register)
    inst = netlist.registers[register]
    net = netlist.pins_of[inst].get(pin)
    if net is None:
        raise SystemExit('patch: %s has no net on %s' % (inst, pin))
    return inst, pin, net


def register_output(netlist, register):
    inst = netlist.registers.get(register)
    if inst is None:
        raise SystemExit('patch: no register %s in the spare base' % register)
    if 'QN' not in netlist.pins_of[inst]:
        raise SystemExit('patch: %s has no QN net' % inst)
    return netlist.pins_of[inst]['QN']


def choose_cut(patch, point, changes, wanted):
    """The pin to move and the change to build there, as (inst, pin, net, change)."""
    netlist = patch.miter.netlist
    inst, pin, present = changed_register(netlist, point)
    candidates = {}
    for name, change in changes.items():
        label = '%s/%s/%s' % (inst, pin, name)
        candidates[label] = (inst, pin, present, name)
        patch.miter.claim(label, change(patch.miter.net(present)), wanted)
    driver, _ = netlist.driver[present]
    if driver != 'PIN' and not SEQUENTIAL.match(netlist.layout.components[driver][0]):
        master = netlist.layout.components[driver][0]
        for input_pin in netlist.inputs(master):
            net = netlist.pins_of[driver][input_pin]
            for name, change in changes.items():
                label = '%s/%s/%s' % (driver, input_pin, name)
                candidates[label] = (driver, input_pin, net, name)
                patch.miter.claim(label, patch.miter.cell(driver, (input_pin, change(patch.miter.net(net)))), wanted)
    proved = patch.miter.prove('cut_' + re.sub(r'\W+', '_', point))
    levels = {}
    valid = []
    for label, candidate in candidates.items():
        holds = label in proved
        layer = netlist.layout.top_layer.get(candidate[2], 0)
        cells = depth(netlist, candidate[2], levels)
        patch.cuts.append('%s: %s, net %s to M%d, %d cells deep' % (
            label, 'gives the new D' if holds else 'not proved', candidate[2], layer, cells))
        if holds and layer <= TOP_LAYER:
            valid.append((cells, candidate[1], candidate))
    if not valid:
        raise SystemExit('patch: every pin that takes the change for %s is on a net with wiring above M4' % point)
    return min(valid)[2]


# in_range loads only at FINISH (elapsed 133, MARKET_START + DIVIDE) and has a
# synchronous reset, and the kit has no enable flop, so its present D net
# already holds reset, hold and load. The new term clears D in the load cycle
# alone: D' = D and not (market == 0 and FINISH).
FINISH_COUNT = 133
MARKET_FIELD = range(128, 160)


def recipe_in_range(patch, point):
    netlist = patch.miter.netlist
    inst, _, present = changed_register(netlist, point)
    place = netlist.location(inst)

    elapsed = ['pin:u_ingress.u_constants.elapsed[%d]/QN' % bit for bit in range(8)]
    finish = find_function(netlist, elapsed, lambda bits: sum((1 - bits[leaf]) << index
                                                               for index, leaf in enumerate(elapsed)) == FINISH_COUNT)
    if not finish[False]:
        raise SystemExit('patch: no inverted FINISH decode of u_ingress.u_constants.elapsed in the spare base')
    not_finish = nearest_net(netlist, finish[False], place)

    # Each flop has QN alone, so the market bits arrive inverted and a NAND4
    # tells that a nibble is not zero.
    market = []
    for bit in MARKET_FIELD:
        output = register_output(netlist, 'u_ingress.fields_q[%d]' % bit)
        market.append(nearest_net(netlist, buffered_copies(netlist, output), place))

    miter = patch.miter
    zero = miter.wire('market_zero', ' & '.join(miter.net(net) for net in market))
    load = miter.wire('finish', '~' + miter.net(not_finish))
    changes = {'and': lambda signal: '(%s) & ~(%s & %s)' % (signal, zero, load)}
    wanted = miter.wire('in_range_next', changes['and'](miter.net(present)))
    cut_inst, cut_pin, cut_net, _ = choose_cut(patch, point, changes, wanted)

    patch.inputs.append(('market field, inverted', market))
    patch.inputs.append(('FINISH decode, inverted', [not_finish]))
    patch.inputs.append(('%s/%s' % (cut_inst, cut_pin), [cut_net]))
    nibbles = []
    for group in range(8):
        nibbles.append(patch.gate('market_nibble%d' % group, 'NAND4',
                                  {index: market[4 * group + index] for index in range(4)}))
    halves = []
    for half in range(2):
        halves.append(patch.gate('market_half%d_zero' % half, 'NOR4',
                                 {index: nibbles[4 * half + index] for index in range(4)}))
    nonzero = patch.gate('market_nonzero', 'NAND2', {0: halves[0], 1: halves[1]})
    cleared = patch.gate('in_range_term_n', 'OAI21', {'A1': nonzero, 'A2': not_finish, 'B': cut_net})
    term = patch.gate('in_range_term', 'INV', {'A': cleared})
    patch.moves.append({'point': point, 'register': inst, 'inst': cut_inst, 'pin': cut_pin, 'old': cut_net, 'new': term})
    patch.checks.append((point, cut_inst, cut_pin, term, wanted))


# The APB read of index 0 (ID) sets bit 0 in revision 3. prdata[0] loads psel
# and read_value[0] on every cycle, so D' = D or (psel and index == 0). Where
# a NAND drives D, one of its inputs ANDed with the inverted select does the
# same.
def recipe_prdata0(patch, point):
    netlist = patch.miter.netlist
    inst, _, present = changed_register(netlist, point)
    place = netlist.location(inst)
    ports = ['port:apb_psel'] + ['port:apb_paddr[%d]' % bit for bit in range(2, 12)]
    select = find_function(netlist, ports, lambda bits: bits['port:apb_psel'] == 1
                           and all(bits[port] == 0 for port in ports[1:]))
    if not select[False]:
        raise SystemExit('patch: no inverted ID read select (not (psel and index 0)) in the spare base')
    not_select = nearest_net(netlist, select[False], place)

    miter = patch.miter
    selected = miter.net(not_select)
    changes = {'or': lambda signal: '(%s) | ~%s' % (signal, selected),
               'and': lambda signal: '(%s) & %s' % (signal, selected)}
    wanted = miter.wire('prdata0_next', changes['or'](miter.net(present)))
    cut_inst, cut_pin, cut_net, change = choose_cut(patch, point, changes, wanted)

    patch.inputs.append(('ID read select, inverted', [not_select]))
    patch.inputs.append(('%s/%s' % (cut_inst, cut_pin), [cut_net]))
    if change == 'or':
        inverted = patch.gate('prdata0_term_n', 'INV', {'A': cut_net})
        term = patch.gate('prdata0_term', 'NAND2', {0: inverted, 1: not_select})
    else:
        masked = patch.gate('prdata0_term_n', 'NAND2', {0: cut_net, 1: not_select})
        term = patch.gate('prdata0_term', 'INV', {'A': masked})
    patch.moves.append({'point': point, 'register': inst, 'inst': cut_inst, 'pin': cut_pin, 'old': cut_net, 'new': term})
    patch.checks.append((point, cut_inst, cut_pin, term, wanted))


RECIPES = {
    'u_ingress.u_constants.in_range/D': recipe_in_range,
    'u_apb_regs.prdata[0]/D': recipe_prdata0,
}


# PATCH CHECK
# The gates, with the kit's pins of their spare types, must give each
# recipe's new D at its point.
def check_patch(patch):
    netlist = patch.miter.netlist
    produced = {gate['output']: gate for gate in patch.gates}

    def signal(net):
        if net not in produced:
            return patch.miter.net(net)
        gate = produced[net]
        operands = {gate['pins'][key]: signal(source) for key, source in gate['inputs'].items()}
        return patch.miter.wire(net, substitute(KIND_EXPRESSIONS[gate['kind']], operands))

    for point, inst, pin, term, wanted in patch.checks:
        if SEQUENTIAL.match(netlist.layout.components[inst][0]):
            patch.miter.claim(point, signal(term), wanted)
        else:
            patch.miter.claim(point, patch.miter.cell(inst, (pin, signal(term))), wanted)
    proved = patch.miter.prove('patch')
    for point, _, _, _, _ in patch.checks:
        if point not in proved:
            raise SystemExit('patch: the gates for %s are not proved to give its new D' % point)
        print('patch: the gates for %s give its new D (proved on its cone)' % point)


# SPARES
def free_spares(netlist):
    """Spare gates whose inputs all sit on a tie cell and whose output drives nothing."""
    spares = {}
    for name, (master, x, y) in netlist.layout.components.items():
        if not name.startswith('spare_') or not master_kind(master):
            continue
        pins = netlist.pins_of.get(name, {})
        inputs = netlist.inputs(master)
        tied = all(pins.get(pin) and re.match(r'^TIE(HI|LO)', netlist.layout.components.get(
            netlist.driver.get(pins[pin], ('PIN', ''))[0], ('',))[0]) for pin in inputs)
        output = [pin for pin in pins if netlist.direction(master, pin) == 'output']
        open_output = all(not netlist.loads.get(pins[pin]) for pin in output)
        if tied and open_output:
            spares[name] = {'master': master, 'kind': master_kind(master), 'place': (x, y),
                            'cluster': re.match(r'^spare_([^_]+)', name).group(1)}
    return spares


def bind(patch, netlist, spares, units):
    """Each gate, from inputs to output, takes the nearest free spare of its kind."""
    estimate = {}
    produced = {gate['output']: gate for gate in patch.gates}
    consumers = {}
    for gate in patch.gates:
        for source in gate['inputs'].values():
            consumers.setdefault(source, []).append(gate)
    targets = {move['new']: netlist.location(move['inst']) for move in patch.moves}

    # The present D already arrives late, so the gates between it and the
    # moved pin are drawn four times harder towards its pins and the flop.
    critical = {move['old'] for move in patch.moves}
    for gate in patch.gates:
        if critical & set(gate['inputs'].values()):
            critical.add(gate['output'])

    def pin_place(net, near):
        pins = [netlist.driver[net]] + netlist.loads.get(net, [])
        places = [netlist.location(inst) for inst, _ in pins if inst != 'PIN']
        return min(places, key=lambda place: abs(place[0] - near[0]) + abs(place[1] - near[1]))

    def anchor(gate, near):
        places = []
        for source in gate['inputs'].values():
            weight = 4 if source in critical else 1
            if source in produced:
                place = estimate.get(produced[source]['role'])
                if place:
                    places.extend([place] * weight)
            else:
                places.extend([pin_place(source, near)] * weight)
        weight = 4 if gate['output'] in critical else 1
        for consumer in consumers.get(gate['output'], []):
            place = estimate.get(consumer['role'])
            if place:
                places.extend([place] * weight)
        if gate['output'] in targets:
            places.extend([targets[gate['output']]] * weight)
        if not places:
            return near
        return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))

    centre = list(targets.values())[0]
    for _ in range(20):
        for gate in patch.gates:
            estimate[gate['role']] = anchor(gate, estimate.get(gate['role'], centre))

    taken = set()
    for gate in patch.gates:
        place = anchor(gate, estimate[gate['role']])
        choices = [(abs(spare['place'][0] - place[0]) + abs(spare['place'][1] - place[1]), name)
                   for name, spare in spares.items() if spare['kind'] == gate['kind'] and name not in taken]
        if not choices:
            raise SystemExit('patch: no free %s spare left for %s' % (gate['kind'], gate['role']))
        distance, name = min(choices)
        taken.add(name)
        estimate[gate['role']] = spares[name]['place']
        gate['spare'] = name
        gate['master'] = spares[name]['master']
        gate['distance_um'] = distance / units


# OUTPUT
def brace(word):
    if any(character in word for character in '{}'):
        raise SystemExit('patch: %s cannot be written as a Tcl word' % word)
    return '{%s}' % word


def write_tcl(path, patch):
    with open(path, 'w') as handle:
        handle.write('# generated by eco/zero_price/patch.py\n')
        handle.write('set patch_gates {\n')
        for gate in patch.gates:
            pins = []
            for key, source in sorted(gate['inputs'].items(), key=lambda item: str(item[0])):
                pins.extend([gate['pins'][key], source])
            pins.extend([gate['output_pin'], gate['output']])
            handle.write('    {%s %s {%s}}\n' % (brace(gate['spare']), brace(gate['master']),
                                                ' '.join(brace(word) for word in pins)))
        handle.write('}\n')
        handle.write('set patch_moves {\n')
        for move in patch.moves:
            handle.write('    {%s %s %s %s}\n' % (brace(move['inst']), brace(move['pin']),
                                                 brace(move['old']), brace(move['new'])))
        handle.write('}\n')
        handle.write('set patch_registers {%s}\n' % ' '.join(brace(move['register']) for move in patch.moves))


def write_report(path, patch, netlist, spares):
    units = netlist.layout.units
    lines = ['# generated by eco/zero_price/patch.py', '']
    lines.append('changed points and moved pins')
    for move in patch.moves:
        lines.append('  %s: %s/%s moves from %s to %s' % (move['point'], move['inst'], move['pin'], move['old'], move['new']))
    lines.append('')
    lines.append('pins that can take a change')
    lines.extend('  ' + line for line in patch.cuts)
    lines.append('')
    lines.append('patch inputs (existing nets, highest metal)')
    for label, nets in patch.inputs:
        layers = sorted(set(netlist.layout.top_layer.get(net, 0) for net in nets))
        lines.append('  %-40s %s  (M%s)' % (label, ' '.join(nets), '/M'.join(str(layer) for layer in layers)))
    lines.append('')
    lines.append('gates')
    lines.append('  %-22s %-6s %-28s %-24s %-8s %16s %9s' % ('role', 'kind', 'spare', 'master', 'cluster',
                                                            'place (um)', 'distance'))
    for gate in patch.gates:
        spare = spares[gate['spare']]
        place = '(%.2f, %.2f)' % (spare['place'][0] / units, spare['place'][1] / units)
        lines.append('  %-22s %-6s %-28s %-24s %-8s %16s %6.2f um' % (
            gate['role'], gate['kind'], gate['spare'], gate['master'], spare['cluster'], place, gate['distance_um']))
    lines.append('')
    used = {gate['spare'] for gate in patch.gates}
    lines.append('spares: %d free before, %d taken, %d left' % (len(spares), len(used), len(spares) - len(used)))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[2:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cones', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--work', required=True)
    arguments = parser.parse_args()

    with open(arguments.cones) as handle:
        changed = json.load(handle)['changed_points']
    unknown = sorted(set(changed) - set(RECIPES))
    missing = sorted(set(RECIPES) - set(changed))
    if unknown or missing:
        raise SystemExit('patch: changed points %s have no recipe; recipes %s match no changed point'
                         % (unknown or 'none', missing or 'none'))

    liberty = read_liberty(arguments.liberty)
    layout = Layout(arguments.layout)
    netlist = Netlist(layout, liberty)
    spares = free_spares(netlist)
    by_kind = {}
    for spare in spares.values():
        by_kind.setdefault(spare['kind'], spare['master'])

    patch = Patch(Miter(netlist, arguments.work))
    for point in sorted(changed):
        RECIPES[point](patch, point)

    # Pins of each gate from the Liberty function of its spare type
    for gate in patch.gates:
        if gate['kind'] not in by_kind:
            raise SystemExit('patch: the spare base has no free %s' % gate['kind'])
        inputs, output = check_master(netlist, by_kind[gate['kind']], gate['kind'])
        gate['pins'] = {key: inputs[key] if isinstance(key, int) else key for key in gate['inputs']}
        if not set(gate['pins'].values()) == set(inputs):
            raise SystemExit('patch: %s leaves inputs of %s open' % (gate['role'], by_kind[gate['kind']]))
        gate['output_pin'] = output
    check_patch(patch)

    bind(patch, netlist, spares, layout.units)

    # Every net that loses a pin is routed again with M4 on top, which it
    # can only be if it has no wires above M4.
    losing = {move['old'] for move in patch.moves}
    for gate in patch.gates:
        master = gate['master']
        losing.update(netlist.pins_of[gate['spare']][pin] for pin in netlist.inputs(master))
    high = sorted(net for net in losing if layout.top_layer.get(net, 0) > TOP_LAYER)
    if high:
        raise SystemExit('patch: nets that lose a pin have wires above M4: %s' % ' '.join(high))
    for gate in patch.gates:
        inputs, output = check_master(netlist, gate['master'], gate['kind'])
        if output != gate['output_pin'] or sorted(gate['pins'].values()) != inputs:
            raise SystemExit('patch: %s has other pins than %s' % (gate['master'], by_kind[gate['kind']]))

    write_tcl(arguments.tcl, patch)
    with open(arguments.json, 'w') as handle:
        json.dump({'gates': [{key: value for key, value in gate.items() if key != 'inputs'}
                             | {'inputs': {str(key): value for key, value in gate['inputs'].items()}}
                             for gate in patch.gates],
                   'moves': patch.moves, 'inputs': patch.inputs}, handle, indent=1)
    write_report(arguments.report, patch, netlist, spares)


if __name__ == '__main__':
    main()

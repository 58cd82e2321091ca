#!/usr/bin/env python3

import argparse
import importlib.util
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'iteration_limit'))
from cones import read_liberty  # noqa: E402

# Revision 3's layout reader, cone proofs, spare binding and writers, used
# unchanged with revision 4's recipes.
spec = importlib.util.spec_from_file_location('zero_price_patch', os.path.join(HERE, '..', 'zero_price', 'patch.py'))
base = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base)

SNAPSHOT = 'u_config_sync.snapshot_q'
REQUEST_POINT = 'u_config_sync.snapshot_request_q/D'
CONFIGURED = 'u_config_sync.configured_q'
OLD_ID = 0x49565303
NEW_ID = 0x49565304


class Patch(base.Patch):
    def gate(self, role, kind, inputs):
        output = 'eco3_%s' % role
        self.gates.append({'role': role, 'kind': kind, 'inputs': inputs, 'output': output})
        return output


def choose_net_cut(patch, label, net, changes, wanted):
    """An input pin of the net's driver whose change gives the wanted net, as (inst, pin, net, change)."""
    netlist = patch.miter.netlist
    driver, _ = netlist.driver[net]
    if driver == 'PIN' or base.SEQUENTIAL.match(netlist.layout.components[driver][0]):
        raise SystemExit('patch: %s is driven by %s, which takes no change' % (net, driver))
    master = netlist.layout.components[driver][0]
    candidates = {}
    for input_pin in netlist.inputs(master):
        source = netlist.pins_of[driver][input_pin]
        for name, change in changes.items():
            claim = '%s/%s/%s' % (driver, input_pin, name)
            candidates[claim] = (driver, input_pin, source, name)
            patch.miter.claim(claim, patch.miter.cell(driver, (input_pin, change(patch.miter.net(source)))), wanted)
    proved = patch.miter.prove('cut_' + label)
    levels = {}
    valid = []
    for claim, candidate in candidates.items():
        holds = claim in proved
        layer = netlist.layout.top_layer.get(candidate[2], 0)
        cells = base.depth(netlist, candidate[2], levels)
        patch.cuts.append('%s: %s, net %s to M%d, %d cells deep' % (
            claim, 'gives the new net' if holds else 'not proved', candidate[2], layer, cells))
        if holds and layer <= base.TOP_LAYER:
            valid.append((cells, candidate[1], candidate))
    if not valid:
        raise SystemExit('patch: no input of %s takes the change for %s on wiring up to M4' % (driver, label))
    return min(valid)[2]


def compose(miter, chain, signal):
    """The net at the head of chain, with the last pin of chain on signal."""
    expression = signal
    for inst, pin in reversed(chain):
        expression = miter.cell(inst, (pin, expression))
    return expression


def fanin_chains(netlist, net, levels):
    """Chains of (cell, pin) from the driver of net down through nets of one load."""
    chains = []
    frontier = [((), net)]
    for _ in range(levels):
        following = []
        for chain, current in frontier:
            driver, _ = netlist.driver[current]
            if driver == 'PIN' or base.SEQUENTIAL.match(netlist.layout.components[driver][0]):
                continue
            if chain and len(netlist.loads.get(current, [])) != 1:
                continue
            for pin in netlist.inputs(netlist.layout.components[driver][0]):
                source = netlist.pins_of[driver][pin]
                entry = chain + ((driver, pin),)
                chains.append((entry, source))
                following.append((entry, source))
        frontier = following
    return chains


# A register's D can be taken at its own pin or at an input of a cell up to
# CUT_LEVELS cells behind it, where every net between that cell and D has one
# load, so that the moved pin changes this D alone.
CUT_LEVELS = 3


def choose_deep_cut(patch, point, changes, wanted):
    """The pin to move and the change to build there, as (chain, net, change)."""
    netlist = patch.miter.netlist
    inst, pin, present = base.changed_register(netlist, point)
    candidates = {}
    for name, change in changes.items():
        label = '%s/%s/%s' % (inst, pin, name)
        candidates[label] = ((), present, name)
        patch.miter.claim(label, change(patch.miter.net(present)), wanted)
    for chain, source in fanin_chains(netlist, present, CUT_LEVELS):
        for name, change in changes.items():
            label = '%s/%s/%s' % (chain[-1][0], chain[-1][1], name)
            candidates[label] = (chain, source, name)
            patch.miter.claim(label, compose(patch.miter, chain, change(patch.miter.net(source))), wanted)
    proved = patch.miter.prove('cut_' + re.sub(r'\W+', '_', point))
    levels = {}
    valid = []
    for label, candidate in sorted(candidates.items()):
        holds = label in proved
        layer = netlist.layout.top_layer.get(candidate[1], 0)
        cells = base.depth(netlist, candidate[1], levels)
        patch.cuts.append('%s: %s, net %s to M%d, %d cells deep, %d cells before D' % (
            label, 'gives the new D' if holds else 'not proved', candidate[1], layer, cells, len(candidate[0])))
        if holds and layer <= base.TOP_LAYER:
            valid.append((len(candidate[0]), cells, label, candidate))
    if not valid:
        raise SystemExit('patch: every pin within %d cells of %s that takes the change is on a net with wiring above M4'
                         % (CUT_LEVELS, point))
    return min(valid)[3]


def check_patch(patch, checks):
    """The gates, with the kit's pins of their spare types, give each wanted net."""
    produced = {gate['output']: gate for gate in patch.gates}

    def signal(net):
        if net not in produced:
            return patch.miter.net(net)
        gate = produced[net]
        operands = {gate['pins'][key]: signal(source) for key, source in gate['inputs'].items()}
        return patch.miter.wire(net, base.substitute(base.KIND_EXPRESSIONS[gate['kind']], operands))

    for label, chain, term, wanted in checks:
        patch.miter.claim(label, compose(patch.miter, chain, signal(term)), wanted)
    proved = patch.miter.prove('patch')
    for label, _, _, _ in checks:
        if label not in proved:
            raise SystemExit('patch: the gates for %s are not proved to give its new function' % label)
        print('patch: the gates for %s give its new function (proved on its cone)' % label)


# The 160 snapshot flops hold or load the counters on one select. The
# select's function over the control registers is read from the flops' D
# cones, and the first net of the select tree, the one with the fewest cells
# behind it, takes the new term: a snapshot also needs configured_q.
def recipe_snapshot(patch, points):
    netlist = patch.miter.netlist
    configured_n = base.register_output(netlist, CONFIGURED)
    nets = [base.changed_register(netlist, point)[2] for point in points[:2]]
    supports = [netlist.support(net) for net in nets]
    if any(support is None for support in supports):
        raise SystemExit('patch: the D cones of %s are wider than the search' % ', '.join(points[:2]))
    control = sorted(supports[0] & supports[1])
    data = sorted(supports[0] - supports[1])
    if len(data) != 2:
        raise SystemExit('patch: %s has data leaves %s, not its own output and one counter bit' % (points[0], data))
    own = [leaf for leaf in data if leaf.startswith('pin:%s[' % SNAPSHOT)]
    if len(own) != 1:
        raise SystemExit('patch: %s has no own output among %s' % (points[0], data))
    counter = [leaf for leaf in data if leaf != own[0]][0]

    # The flops have QN alone, so D follows one leaf or the other, inverted.
    values, mask = base.patterns(control + own + [counter])
    value = netlist.evaluate(nets[0], values, mask, {})
    hold = {}
    for assignment in range(1 << len(control)):
        outcomes = {}
        for q in (0, 1):
            for c in (0, 1):
                index = assignment | (q << len(control)) | (c << (len(control) + 1))
                outcomes[(q, c)] = (value >> index) & 1
        if all(outcomes[(q, 0)] == outcomes[(q, 1)] != outcomes[(1 - q, 0)] for q in (0, 1)):
            hold[assignment] = True
        elif all(outcomes[(0, c)] == outcomes[(1, c)] != outcomes[(0, 1 - c)] for c in (0, 1)):
            hold[assignment] = False
        else:
            raise SystemExit('patch: %s is no select of hold and counter' % points[0])
    found = base.find_function(netlist, control, lambda bits: hold[sum(bits[leaf] << index
                                                                       for index, leaf in enumerate(control))])
    matches = [(polarity, net) for polarity in (True, False) for net in found[polarity]]
    if not matches:
        raise SystemExit('patch: no net of the snapshot select over %s' % ' '.join(control))
    levels = {}
    polarity, root = min(matches, key=lambda match: (base.depth(netlist, match[1], levels), match[1]))

    miter = patch.miter
    unconfigured = miter.net(configured_n)
    changes = {'or': lambda signal: '(%s) | %s' % (signal, unconfigured),
               'and': lambda signal: '(%s) & ~%s' % (signal, unconfigured)}
    wanted = miter.wire('snapshot_select_next', changes['or' if polarity else 'and'](miter.net(root)))
    cut_inst, cut_pin, cut_net, change = choose_net_cut(patch, 'snapshot_select', root, changes, wanted)

    patch.inputs.append(('snapshot select (%s), %d cells deep' % ('hold' if polarity else 'load', levels[root]), [root]))
    patch.inputs.append(('configured_q, inverted', [configured_n]))
    patch.inputs.append(('%s/%s' % (cut_inst, cut_pin), [cut_net]))
    if change == 'or':
        joined = patch.gate('snapshot_hold_n', 'NOR2', {0: cut_net, 1: configured_n})
        term = patch.gate('snapshot_hold', 'INV', {'A': joined})
    else:
        inverted = patch.gate('snapshot_load_n', 'INV', {'A': cut_net})
        term = patch.gate('snapshot_load', 'NOR2', {0: inverted, 1: configured_n})
    register = netlist.registers['%s[0]' % SNAPSHOT]
    patch.moves.append({'point': '%s[*]/D' % SNAPSHOT, 'register': register, 'inst': cut_inst, 'pin': cut_pin,
                        'old': cut_net, 'new': term})
    patch.checks.append(('snapshot select', ((cut_inst, cut_pin),), term, wanted))


# The request's next state gains the same condition: it rises only with a
# snapshot, D' = D and (request or configured).
def recipe_request(patch, point):
    netlist = patch.miter.netlist
    _, _, present = base.changed_register(netlist, point)
    configured_n = base.register_output(netlist, CONFIGURED)
    request_n = base.register_output(netlist, point.rsplit('/', 1)[0])

    miter = patch.miter
    idle = '(%s & %s)' % (miter.net(request_n), miter.net(configured_n))
    changes = {'and': lambda signal: '(%s) & ~%s' % (signal, idle)}
    wanted = miter.wire('snapshot_request_next', changes['and'](miter.net(present)))
    cut_inst, cut_pin, cut_net, _ = base.choose_cut(patch, point, changes, wanted)

    patch.inputs.append(('snapshot_request_q and configured_q, inverted', [request_n, configured_n]))
    patch.inputs.append(('%s/%s' % (cut_inst, cut_pin), [cut_net]))
    inverted = patch.gate('request_term_n', 'INV', {'A': cut_net})
    term = patch.gate('request_term', 'AOI21', {'A1': request_n, 'A2': configured_n, 'B': inverted})
    inst = netlist.registers[point.rsplit('/', 1)[0]]
    patch.moves.append({'point': point, 'register': inst, 'inst': cut_inst, 'pin': cut_pin, 'old': cut_net, 'new': term})
    chain = () if base.SEQUENTIAL.match(netlist.layout.components[cut_inst][0]) else ((cut_inst, cut_pin),)
    patch.checks.append((point, chain, term, wanted))


# The APB read of index 0 (ID) gives the new constant. Each bit that changes
# takes D' = D or select where it sets, and D' = D and not select where it
# clears, over the inverted ID read select that revision 3 found.
def id_select(netlist, place):
    ports = ['port:apb_psel'] + ['port:apb_paddr[%d]' % bit for bit in range(2, 12)]
    select = base.find_function(netlist, ports, lambda bits: bits['port:apb_psel'] == 1
                                and all(bits[port] == 0 for port in ports[1:]))
    if not select[False]:
        raise SystemExit('patch: no inverted ID read select (not (psel and index 0)) in revision 3')
    return base.nearest_net(netlist, select[False], place)


def recipe_prdata(patch, point):
    netlist = patch.miter.netlist
    bit = int(point.split('[')[1].split(']')[0])
    sets = (NEW_ID >> bit) & 1
    if sets == (OLD_ID >> bit) & 1:
        raise SystemExit('patch: ID bit %d does not change, yet %s is a changed point' % (bit, point))
    inst, _, present = base.changed_register(netlist, point)
    not_select = id_select(netlist, netlist.location(inst))

    miter = patch.miter
    selected = miter.net(not_select)
    changes = {'or': lambda signal: '(%s) | ~%s' % (signal, selected),
               'and': lambda signal: '(%s) & %s' % (signal, selected)}
    wanted = miter.wire('prdata%d_next' % bit, changes['or' if sets else 'and'](miter.net(present)))
    chain, cut_net, change = choose_deep_cut(patch, point, changes, wanted)
    cut_inst, cut_pin = chain[-1] if chain else (inst, point.rsplit('/', 1)[1])

    patch.inputs.append(('ID read select, inverted', [not_select]))
    patch.inputs.append(('%s/%s' % (cut_inst, cut_pin), [cut_net]))
    if change == 'or':
        inverted = patch.gate('prdata%d_term_n' % bit, 'INV', {'A': cut_net})
        term = patch.gate('prdata%d_term' % bit, 'NAND2', {0: inverted, 1: not_select})
    else:
        masked = patch.gate('prdata%d_term_n' % bit, 'NAND2', {0: cut_net, 1: not_select})
        term = patch.gate('prdata%d_term' % bit, 'INV', {'A': masked})
    patch.moves.append({'point': point, 'register': inst, 'inst': cut_inst, 'pin': cut_pin, 'old': cut_net, 'new': term})
    patch.checks.append((point, chain, term, wanted))


def expected_points():
    points = ['%s[%d]/D' % (SNAPSHOT, bit) for bit in range(160)] + [REQUEST_POINT]
    points += ['u_apb_regs.prdata[%d]/D' % bit for bit in range(32) if ((OLD_ID ^ NEW_ID) >> bit) & 1]
    return points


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
    expected = expected_points()
    if sorted(changed) != sorted(expected):
        raise SystemExit('patch: changed points not expected: %s; expected points not changed: %s'
                         % (sorted(set(changed) - set(expected)) or 'none', sorted(set(expected) - set(changed)) or 'none'))

    liberty = read_liberty(arguments.liberty)
    layout = base.Layout(arguments.layout)
    netlist = base.Netlist(layout, liberty)
    spares = base.free_spares(netlist)
    by_kind = {}
    for spare in spares.values():
        by_kind.setdefault(spare['kind'], spare['master'])

    patch = Patch(base.Miter(netlist, arguments.work))
    recipe_snapshot(patch, ['%s[%d]/D' % (SNAPSHOT, bit) for bit in range(160)])
    recipe_request(patch, REQUEST_POINT)
    for point in sorted(point for point in changed if point.startswith('u_apb_regs.prdata[')):
        recipe_prdata(patch, point)

    # Pins of each gate from the Liberty function of its spare type
    for gate in patch.gates:
        if gate['kind'] not in by_kind:
            raise SystemExit('patch: revision 3 has no free %s spare' % gate['kind'])
        inputs, output = base.check_master(netlist, by_kind[gate['kind']], gate['kind'])
        gate['pins'] = {key: inputs[key] if isinstance(key, int) else key for key in gate['inputs']}
        if not set(gate['pins'].values()) == set(inputs):
            raise SystemExit('patch: %s leaves inputs of %s open' % (gate['role'], by_kind[gate['kind']]))
        gate['output_pin'] = output
    check_patch(patch, patch.checks)

    base.bind(patch, netlist, spares, layout.units)

    # Every net that loses a pin is routed again with M4 on top.
    losing = {move['old'] for move in patch.moves}
    for gate in patch.gates:
        losing.update(netlist.pins_of[gate['spare']][pin] for pin in netlist.inputs(gate['master']))
    high = sorted(net for net in losing if layout.top_layer.get(net, 0) > base.TOP_LAYER)
    if high:
        raise SystemExit('patch: nets that lose a pin have wires above M4: %s' % ' '.join(high))
    for gate in patch.gates:
        inputs, output = base.check_master(netlist, gate['master'], gate['kind'])
        if output != gate['output_pin'] or sorted(gate['pins'].values()) != inputs:
            raise SystemExit('patch: %s has other pins than %s' % (gate['master'], by_kind[gate['kind']]))

    base.write_tcl(arguments.tcl, patch)
    with open(arguments.json, 'w') as handle:
        json.dump({'gates': [{key: value for key, value in gate.items() if key != 'inputs'}
                             | {'inputs': {str(key): value for key, value in gate['inputs'].items()}}
                             for gate in patch.gates],
                   'moves': patch.moves, 'inputs': patch.inputs}, handle, indent=1)
    base.write_report(arguments.report, patch, netlist, spares)
    for path in (arguments.tcl, arguments.report):
        with open(path) as handle:
            lines = handle.readlines()
        lines[0] = '# generated by eco/snapshot_reset/spare_patch.py\n'
        with open(path, 'w') as handle:
            handle.writelines(lines)


if __name__ == '__main__':
    main()

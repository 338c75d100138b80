#!/usr/bin/env python3
"""Cells and nets that give the routed top the next-state functions of the target netlist."""

import argparse
import math
import re
import sys

sys.path.insert(0, __import__('os').path.dirname(__file__))
import netlist as nl


def read_locations(path):
    locations = {}
    scale = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    locations[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return locations


def read_changed(path):
    kinds = {'new': [], 'changed': [], 'gone': []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                kinds[words[0]].append(words[1])
    if kinds['gone']:
        raise SystemExit('error: registers gone from the target: %s' % ' '.join(kinds['gone']))
    return kinds


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def short(name):
    return nl.plain_name(name).strip('_').replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-lef', action='append', default=[])
    parser.add_argument('--target', required=True)
    parser.add_argument('--target-registers', required=True)
    parser.add_argument('--layout', required=True, help='netlist of the routed top')
    parser.add_argument('--layout-registers', required=True, help='register record of the release')
    parser.add_argument('--layout-def', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--anchor', required=True, help='register beside which new registers go')
    parser.add_argument('--reach', type=float, default=150.0,
                        help='farthest driver, in um from the register, whose gate output is used again')
    parser.add_argument('--keep-loads', action='append', default=[],
                        help='layout net that the cone may not read, so that its driver keeps its loads')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    cells, macros = nl.read_library(args.liberty, args.macro_lef)
    aig = nl.Aig()
    target, _ = nl.read_logic(args.target, args.target_registers, cells, macros, aig)
    layout, _ = nl.read_logic(args.layout, args.layout_registers, cells, macros, aig)
    locations = read_locations(args.layout_def)
    changed = read_changed(args.changed)

    target_by_source = {source: target.netlist.instances[escaped(name)]
                        for name, source in target.registers.items()}
    layout_by_source = {}
    for name, source in layout.registers.items():
        if escaped(name) in layout.netlist.instances:
            layout_by_source[source] = layout.netlist.instances[escaped(name)]
    new_sources = set(changed['new'])
    for source in changed['changed']:
        if source not in layout_by_source:
            raise SystemExit('error: changed register %s is not in the layout' % source)
    if args.anchor not in layout_by_source:
        raise SystemExit('error: anchor register %s is not in the layout' % args.anchor)

    # Functions of every layout net and of the target cones
    for net in list(layout.driver):
        layout.literal(net)
    roots = {}
    for source in changed['new'] + changed['changed']:
        instance = target_by_source[source]
        for pin in ('D', 'RESET_B', 'CLK'):
            roots[(source, pin)] = target.pin_literal(instance, pin)
    values, mask = aig.simulate(8)

    def signature(literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    # Clock and reset of every register must match the layout's, or the
    # register is more than a change of its data cone
    for source in changed['changed']:
        instance = layout_by_source[source]
        for pin in ('RESET_B', 'CLK'):
            if not aig.equal(roots[(source, pin)], layout.pin_literal(instance, pin)):
                raise SystemExit('error: %s/%s differs from the layout' % (source, pin))
    clock_literal = layout.pin_literal(layout_by_source[args.anchor], 'CLK')
    for source in changed['new']:
        if roots[(source, 'RESET_B')] != 1:
            raise SystemExit('error: new register %s has a reset pin that is not tied' % source)
        if not aig.equal(roots[(source, 'CLK')], clock_literal):
            raise SystemExit('error: new register %s is not clocked as %s' % (source, args.anchor))

    # Gates that only the changed registers' old data pins read will be
    # swept, so their nets are taken again only where nothing else is near.
    old_data = {layout_by_source[s].pins.get('D') for s in changed['changed']}
    dying_cells = set()
    changed_instances = {layout_by_source[s].name for s in changed['changed']}
    dead_nets = set(n for n in old_data if n)
    progress = True
    while progress:
        progress = False
        for net in list(dead_nets):
            driver = layout.driver.get(net)
            if driver is None or driver[0] == 'port':
                continue
            instance = driver[0]
            if instance.name in dying_cells or instance.master in macros or cells[instance.master].sequential:
                continue
            outputs = [n for p, n in instance.pins.items() if cells[instance.master].pins.get(p) == 'output']
            live = False
            for output in outputs:
                for reader, pin in layout.loads.get(output, []):
                    if reader.name in dying_cells:
                        continue
                    if reader.name in changed_instances and pin == 'D':
                        continue
                    if reader.master == 'sg13g2_antennanp':
                        continue
                    live = True
            if not live:
                dying_cells.add(instance.name)
                for pin, net_in in instance.pins.items():
                    if cells[instance.master].pins.get(pin) == 'input' and not net_in.startswith("1'b"):
                        dead_nets.add(net_in)
                progress = True
    dying = {n for n in dead_nets
             if layout.driver.get(n) and layout.driver[n][0] != 'port' and layout.driver[n][0].name in dying_cells}

    by_literal = {}
    by_signature = {}
    for net, literal in layout.memo.items():
        driver = layout.driver.get(net)
        if driver is None:
            continue
        by_literal.setdefault(literal, []).append(net)
        by_signature.setdefault(signature(literal), []).append(net)

    def cost(net, anchor):
        driver = layout.driver[net]
        if driver[0] == 'port':
            return 1e6
        instance = driver[0]
        x, y = locations.get(instance.name, (0.0, 0.0))
        value = math.hypot(x - anchor[0], y - anchor[1])
        loads = len(layout.loads.get(net, []))
        if loads >= 7:
            value += 500
        if instance.master.startswith('sg13g2_dlygate'):
            value += 1000
        if net in dying:
            value += 300
        return value

    proofs = {}
    kept = set()
    for net in args.keep_loads:
        if net not in layout.driver:
            raise SystemExit('error: net %s to keep is not in the layout' % net)
        kept.add(net)

    def matches(literal):
        if literal in proofs:
            return proofs[literal]
        found = [n for n in by_literal.get(literal, []) if n not in kept]
        for net in by_signature.get(signature(literal), []):
            if net not in found and net not in kept and aig.equal(layout.memo[net], literal):
                found.append(net)
        proofs[literal] = found
        return found

    # Walk each target cone from the register's data pin, down to nets that
    # the layout already has
    new_cells = []
    new_nets = []
    connections = []
    realized = {}
    counts = {'copied': 0, 'inverters': 0, 'ties': 0, 'reused': 0}
    ties = {}

    def tie(value):
        master = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
        slot = ties.get(value)
        if slot is None or slot[1] >= 4:
            name = 'eco_tie_%d' % counts['ties']
            counts['ties'] += 1
            net = name + '_net'
            new_cells.append((name, master))
            new_nets.append(net)
            connections.append((name, 'L_HI' if value else 'L_LO', net))
            slot = [net, 0]
            ties[value] = slot
        slot[1] += 1
        return slot[0]

    def realize(net, anchor):
        literal = target.literal(net)
        if literal in realized:
            return realized[literal]
        if literal in (0, 1):
            return tie(literal)
        driver = target.driver.get(net)
        if driver is not None and driver[0] != 'port':
            source = target.register_name(driver[0])
            if source in new_sources:
                name = net
                realized[literal] = name
                return name
        # A gate output far from the register would put a long wire behind a
        # release cell that the repair may not size, so such a gate is
        # copied instead; registers, ports and engine pins are taken wherever
        # they are.
        leaf = driver is None or driver[0] == 'port' or driver[0].master in macros \
            or cells[driver[0].master].sequential
        found = [n for n in matches(literal) if leaf or cost(n, anchor) <= args.reach]
        if found:
            best = min(found, key=lambda n: cost(n, anchor))
            counts['reused'] += 1
            realized[literal] = best
            return best
        inverse = [n for n in matches(literal ^ 1) if leaf or cost(n, anchor) <= args.reach]
        if inverse:
            best = min(inverse, key=lambda n: cost(n, anchor))
            name = 'eco_inv_%d' % counts['inverters']
            counts['inverters'] += 1
            output = name + '_net'
            new_cells.append((name, 'sg13g2_inv_1'))
            new_nets.append(output)
            connections.append((name, 'A', best))
            connections.append((name, 'Y', output))
            realized[literal] = output
            return output
        if driver is None or driver[0] == 'port':
            raise SystemExit('error: %s of the target has no counterpart in the layout' % net)
        instance, pin = driver
        if instance.master in macros or cells[instance.master].sequential:
            raise SystemExit('error: %s of the target is driven by %s, which the layout lacks'
                             % (net, instance.name))
        cell = cells[instance.master]
        inputs = {p: n for p, n in instance.pins.items() if cell.pins.get(p) == 'input'}

        # A buffer of the target passes its input on, and the repair will
        # buffer where the layout needs it
        for input_net in inputs.values():
            if not input_net.startswith("1'b") and target.literal(input_net) == literal:
                result = realize(input_net, anchor)
                realized[literal] = result
                return result

        name = 'eco_' + short(instance.name)
        output = 'eco_net_' + short(net)
        sources = {p: realize(n, anchor) for p, n in sorted(inputs.items())}
        new_cells.append((name, instance.master))
        new_nets.append(output)
        realized[literal] = output
        counts['copied'] += 1
        for input_pin, source in sources.items():
            connections.append((name, input_pin, source))
        for output_pin, connected in instance.pins.items():
            if cell.pins.get(output_pin) == 'output':
                if connected != net:
                    raise SystemExit('error: %s drives more than one net' % instance.name)
                connections.append((name, output_pin, output))
        return output

    registers = []
    anchor_instance = layout_by_source[args.anchor]
    for source in changed['new']:
        instance = target_by_source[source]
        q_net = instance.pins['Q']
        new_nets.append(q_net)
        registers.append((instance.name, instance.master, 'new', source))
        connections.append((instance.name, 'Q', q_net))
    for source in changed['new']:
        instance = target_by_source[source]
        anchor = locations[anchor_instance.name]
        connections.append((instance.name, 'D', realize(instance.pins['D'], anchor)))
        connections.append((instance.name, 'RESET_B', tie(1)))
    for source in changed['changed']:
        instance = layout_by_source[source]
        anchor = locations[instance.name]
        connections.append((instance.name, 'D', realize(target_by_source[source].pins['D'], anchor)))
        registers.append((instance.name, instance.master, 'changed', source))

    with open(args.output, 'w') as handle:
        for name, master, kind, source in registers:
            handle.write('register\t%s\t%s\t%s\t%s\n' % (name, master, kind, source))
        for name, master in new_cells:
            handle.write('cell\t%s\t%s\n' % (name, master))
        for net in new_nets:
            handle.write('net\t%s\n' % net)
        for name, pin, net in connections:
            handle.write('pin\t%s\t%s\t%s\n' % (name, pin, net))
    print('cone: %d registers, %d gates copied from the target, %d inverters, %d ties; '
          '%d nets of the layout reused' % (len(registers), counts['copied'], counts['inverters'],
                                            counts['ties'], counts['reused']))
    return 0


if __name__ == '__main__':
    sys.exit(main())

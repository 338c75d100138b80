#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists of the top."""

import argparse
import re
import sys

sys.path.insert(0, __import__('os').path.dirname(__file__))
import netlist as nl


def expand(pattern):
    """u_barrier.steps[15:1] to its bits; a plain name stays."""
    match = re.fullmatch(r'(.*)\[(\d+):(\d+)\]', pattern)
    if not match:
        return [pattern]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return ['%s[%d]' % (match.group(1), bit) for bit in range(high, low + step, step)]


def read_expected(path):
    expected = {'new': set(), 'changed': set(), 'gone': set()}
    with open(path) as handle:
        for line in handle:
            words = line.split('#')[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in expected:
                raise ValueError('%s: cannot read line %r' % (path, line))
            expected[words[0]].update(expand(words[1]))
    return expected


def ends(logic):
    """Every input of every register and clock gate, every output port and every
    macro input, by a name that both netlists share."""
    result = {}
    for instance in logic.netlist.instances.values():
        if instance.master in logic.macros:
            for pin, net in instance.pins.items():
                if not logic.is_output(instance, pin):
                    result[('%s/%s' % (nl.plain_name(instance.name), pin))] = ('macro', instance, pin)
            continue
        cell = logic.cells[instance.master]
        if not cell.sequential:
            continue
        name = logic.register_name(instance) or nl.plain_name(instance.name)
        for pin, direction in cell.pins.items():
            if direction == 'input':
                result['%s/%s' % (name, pin)] = ('register', instance, pin)
    for port in logic.netlist.outputs:
        result['port:' + port] = ('port', None, port)
    return result


def end_literal(logic, end):
    kind, instance, pin = end
    if kind == 'port':
        return logic.literal(pin)
    return logic.pin_literal(instance, pin)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def owner(name):
    return name.rsplit('/', 1)[0] if not name.startswith('port:') else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-lef', action='append', default=[])
    parser.add_argument('--frozen', required=True, help='netlist of the release')
    parser.add_argument('--frozen-registers', required=True)
    parser.add_argument('--target', required=True, help='netlist of the patched RTL')
    parser.add_argument('--target-registers', required=True)
    parser.add_argument('--expected', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    cells, macros = nl.read_library(args.liberty, args.macro_lef)
    aig = nl.Aig()

    frozen, frozen_removed = nl.read_logic(args.frozen, args.frozen_registers, cells, macros, aig)
    target, target_removed = nl.read_logic(args.target, args.target_registers, cells, macros, aig)

    frozen_ends = ends(frozen)
    target_ends = ends(target)
    frozen_literals = {name: end_literal(frozen, end) for name, end in frozen_ends.items()}
    target_literals = {name: end_literal(target, end) for name, end in target_ends.items()}

    # Registers of the record, and every owner of an end
    frozen_owners = set(frozen.registers.values()) | {owner(n) for n in frozen_ends}
    target_owners = set(target.registers.values()) | {owner(n) for n in target_ends}
    new = sorted(target_owners - frozen_owners, key=natural)
    gone = sorted(frozen_owners - target_owners, key=natural)

    # Ends that hash alike are one function. The rest are simulated, and those
    # that simulation cannot tell apart go to the SAT solver.
    values, mask = aig.simulate(16)

    def value(literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    changed = set()
    proved = 0
    for name in sorted(set(frozen_literals) & set(target_literals)):
        a, b = frozen_literals[name], target_literals[name]
        if a == b:
            continue
        if value(a) != value(b) or not aig.equal(a, b):
            changed.add(owner(name))
        else:
            proved += 1
    for name in set(frozen_literals) ^ set(target_literals):
        if owner(name) not in new and owner(name) not in gone:
            changed.add(owner(name))
    changed = sorted(changed - set(new) - set(gone), key=natural)

    with open(args.output, 'w') as handle:
        for kind, names in (('new', new), ('changed', changed), ('gone', gone)):
            for name in names:
                handle.write('%s %s\n' % (kind, name))
    print('registers: %d new, %d changed, %d gone; %d ends of other structure proved equal by SAT'
          % (len(new), len(changed), len(gone), proved))
    for kind, names in (('new', new), ('changed', changed), ('gone', gone)):
        if names:
            print('  %s: %s' % (kind, ' '.join(names)))

    expected = read_expected(args.expected)
    status = 0
    for kind, names in (('new', new), ('changed', changed), ('gone', gone)):
        extra = sorted(set(names) - expected[kind], key=natural)
        missing = sorted(expected[kind] - set(names), key=natural)
        if extra:
            print('error: %s but not expected: %s' % (kind, ' '.join(extra)))
            status = 1
        if missing:
            print('error: expected %s but not found: %s' % (kind, ' '.join(missing)))
            status = 1
    removed = (target_removed - frozen_removed) | (frozen_removed - target_removed)
    if removed:
        print('error: registers removed by only one synthesis: %s' % ' '.join(sorted(removed)))
        status = 1
    print('register comparison %s' % ('passed' if status == 0 else 'FAILED'))
    return status


if __name__ == '__main__':
    sys.exit(main())

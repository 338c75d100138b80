#!/usr/bin/env python3
"""Register-by-register proof of the patched top's netlist against the target
netlist: every register's data, clock and reset pins, every output port and
every engine input, as functions of registers, ports and engine outputs.
The flag flops stand for the target's new registers."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
import netlist as nl

COMPARED_PINS = ('D', 'CLK', 'RESET_B')


def ends(logic):
    """{name: literal} of the compared ends, named alike in both netlists."""
    result = {}
    for instance in logic.netlist.instances.values():
        if instance.master in logic.macros:
            for pin in instance.pins:
                if not logic.is_output(instance, pin):
                    result['%s/%s' % (nl.plain_name(instance.name), pin)] = logic.pin_literal(instance, pin)
            continue
        source = logic.register_name(instance)
        if source is None:
            continue
        for pin in COMPARED_PINS:
            if pin in instance.pins:
                result['%s/%s' % (source, pin)] = logic.pin_literal(instance, pin)
    for port in logic.netlist.outputs:
        result['port:' + port] = logic.literal(port)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-lef', action='append', default=[])
    parser.add_argument('--target', required=True)
    parser.add_argument('--target-registers', required=True)
    parser.add_argument('--patched', required=True, help='netlist written from the patched layout')
    parser.add_argument('--release-registers', required=True)
    parser.add_argument('--flags', required=True, help='flag flops: name, spare, anchor, register')
    parser.add_argument('--ignore-ports', nargs='*', default=['scan_out'])
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    cells, macros = nl.read_library(args.liberty, args.macro_lef)
    aig = nl.Aig()
    target, _ = nl.read_logic(args.target, args.target_registers, cells, macros, aig)

    # The patched netlist keeps the release's registers; the flag flops are
    # spares that take the new registers' names
    kept, _ = nl.read_registers(args.release_registers)
    with open(args.flags) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4:
                kept[words[1]] = words[3]
    patched = nl.Logic(nl.Netlist(args.patched, macros), cells, macros, kept, aig)

    # Scan outputs are rewired by the chains, which the target lacks
    def compared(found):
        return {name: literal for name, literal in found.items()
                if not any(name == 'port:' + port or name.startswith('port:%s[' % port) for port in args.ignore_ports)}

    target_ends = compared(ends(target))
    patched_ends = compared(ends(patched))
    missing = sorted(set(target_ends) - set(patched_ends))
    extra = sorted(set(patched_ends) - set(target_ends))

    values, mask = aig.simulate(16)

    def value(literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    different = []
    hashed = proved = 0
    for name in sorted(set(target_ends) & set(patched_ends)):
        a, b = target_ends[name], patched_ends[name]
        if a == b:
            hashed += 1
        elif value(a) != value(b) or not aig.equal(a, b):
            different.append(name)
        else:
            proved += 1

    lines = ['ends compared: %d (%d alike by structure, %d proved by SAT, %d different)'
             % (hashed + proved + len(different), hashed, proved, len(different))]
    lines += ['different: ' + name for name in different]
    lines += ['only in the target: ' + name for name in missing]
    lines += ['only in the patched netlist: ' + name for name in extra]
    status = 1 if different or missing or extra else 0
    lines.append('patched netlist %s the target' % ('EQUALS' if status == 0 else 'DIFFERS FROM'))
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:12] if status else lines))
    return status


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Before-and-after table of the ends that the patch's nets reach; exits 1 on
an end under its bound. STAGE is patch (before the route, the default) or
routed (after it).

    timing_report.py LAYOUT_DIR MODES SETUP_FLOOR HOLD_FLOOR HOLD_MARGIN OUT.rpt [STAGE]
"""
import os
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            name, setup, hold = line.split()
            slacks[name] = (None if setup == '-' else float(setup), None if hold == '-' else float(hold))
    return slacks


def text(value):
    return '-' if value is None else '%+.3f' % value


def change(before, after):
    return '-' if before is None or after is None else '%+.3f' % (after - before)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def main():
    if len(sys.argv) not in (7, 8):
        raise SystemExit(__doc__)
    layout, modes, setup_floor, hold_floor, hold_margin, out_path = sys.argv[1:7]
    stage = sys.argv[7] if len(sys.argv) == 8 else 'patch'
    if stage not in ('patch', 'routed'):
        raise SystemExit('unknown stage %s' % stage)
    setup_floor, hold_floor, hold_margin = float(setup_floor), float(hold_floor), float(hold_margin)

    # Each end keeps its worst slack over the modes
    tables = {}
    for name in ('release', stage):
        for corner in ('slow', 'fast'):
            merged = {}
            for mode in modes.split():
                table = read_slacks(os.path.join(layout, 'timing_%s_%s_%s.txt' % (name, corner, mode)))
                for end, values in table.items():
                    old = merged.get(end, (None, None))
                    merged[end] = tuple(worst([a, b]) for a, b in zip(old, values))
            tables[name, corner] = merged

    # Pins that the patch drives: they joined a new or changed net
    driven = set()
    with open(os.path.join(layout, 'touched_nets.tsv')) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            net, kind, what, instance, pin = line.rstrip('\n').split('\t')
            if what == 'added' and kind != 'branch':
                driven.add('%s/%s' % (instance.replace('\\', ''), pin))

    ends = sorted(tables[stage, 'slow'])
    rows = []
    faults = []
    for end in ends:
        setup_before = tables['release', 'slow'].get(end, (None, None))[0]
        setup_after = tables[stage, 'slow'][end][0]
        hold_before = tables['release', 'fast'].get(end, (None, None))[1]
        hold_after = tables[stage, 'fast'].get(end, (None, None))[1]
        mark = '*' if end in driven else ''
        rows.append((setup_after if setup_after is not None else 1e9, end + mark, setup_before, setup_after,
                     hold_before, hold_after))
        if setup_after is not None and setup_after < setup_floor:
            faults.append('%s: setup %+.3f ns under %.3f' % (end, setup_after, setup_floor))
        bound = hold_margin if end in driven else hold_floor
        if hold_after is not None and hold_after < bound:
            faults.append('%s: hold %+.3f ns under %.3f%s' % (end, hold_after, bound,
                          ', pad it with a spare inverter pair' if end in driven else ''))
    rows.sort()

    if stage == 'patch':
        lines = [
            'Credit error patch: timing before the route',
            '',
            'Sign-off extraction corners: every capacitance of the extraction times 1.12 at the',
            'slow corner and 0.88 at the fast one. Untouched nets keep release 1.3\'s extraction',
            '(6_final.spef). New and changed nets are an estimate: a rectilinear spanning tree',
            'over their pins with the platform\'s signal wire (2.07 ohm and 0.173 fF a micron).',
            'A net that only gains loads keeps its extraction, with an estimated branch from its',
            'nearest old pin to each new load.',
        ]
    else:
        lines = [
            'Credit error patch: timing after the route',
            '',
            'Sign-off extraction corners: every capacitance of the extraction times 1.12 at the',
            'slow corner and 0.88 at the fast one. Release 1.3 is read with its own extraction',
            '(6_final.spef), the routed ECO top with the extraction that its final stage wrote,',
            'touched and held nets alike.',
        ]
    lines += [
        'Setup is read at the slow corner, hold at the fast one, each corner and mode in a',
        'session of its own, and each end shows its worst slack over the modes %s.' % ', '.join(modes.split()),
        '',
        'corner  check  ends  worst before  worst after',
    ]
    for corner, column, check in (('slow', 0, 'setup'), ('fast', 1, 'hold')):
        before = worst(values[column] for values in tables['release', corner].values())
        after = worst(values[column] for values in tables[stage, corner].values())
        lines.append('%-6s  %-5s  %4d  %12s  %11s' % (corner, check, len(tables[stage, corner]),
                                                      text(before), text(after)))
    lines += [
        '',
        'Bounds: setup %.3f ns on every end, hold %.3f ns, and %.3f ns on an end that the' % (setup_floor, hold_floor, hold_margin),
        'patch drives itself (marked *).',
        '',
        '%-62s %9s %9s %9s %9s %9s %9s' % ('end', 'setup', 'setup', 'change', 'hold', 'hold', 'change'),
        '%-62s %9s %9s %9s %9s %9s %9s' % ('', 'before', 'after', '', 'before', 'after', ''),
    ]
    for _, name, setup_before, setup_after, hold_before, hold_after in rows:
        lines.append('%-62s %9s %9s %9s %9s %9s %9s' % (name, text(setup_before), text(setup_after),
                                                        change(setup_before, setup_after), text(hold_before),
                                                        text(hold_after), change(hold_before, hold_after)))
    lines.append('')
    if faults:
        lines += ['FAIL: %d ends under their bounds' % len(faults)] + faults
    else:
        lines.append('PASS: every end within its bounds')
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    table_start = lines.index('corner  check  ends  worst before  worst after')
    print('\n'.join(lines[table_start:table_start + 3]))
    print(lines[-1] if not faults else '\n'.join(lines[-len(faults) - 1:]))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Differences between two releases of a block's Liberty timing models and LEF abstract."""

import argparse
import re
import sys


class ReadError(Exception):
    def __init__(self, path, line, message):
        super().__init__('%s:%d: %s' % (path, line, message))


# Liberty reader

TOKEN = re.compile(r'''
    (?P<newline>\n)
  | (?P<space>[ \t\r]+)
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<punctuation>[{}():;,])
  | (?P<word>[A-Za-z0-9_.+\-\[\]'!]+)
  | (?P<other>.)''', re.S | re.X)


class Node:
    def __init__(self, kind, name, arguments, line):
        self.kind = kind
        self.name = name
        self.arguments = arguments
        self.line = line
        self.children = []


def liberty_tokens(path, text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == 'other':
            raise ReadError(path, line, 'unexpected character %r' % value)
        if kind in ('word', 'string', 'punctuation'):
            yield kind, value.strip('"') if kind == 'string' else value, line
        line += value.count('\n')


def read_liberty_tree(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(path, handle.read()))
    tokens.append(('end', '', tokens[-1][2] if tokens else 1))
    root = Node('group', '', [], 0)
    stack = [root]
    position = 0

    def take(*expected):
        nonlocal position
        kind, value, line = tokens[position]
        if kind not in expected and not (kind == 'punctuation' and value in expected):
            raise ReadError(path, line, 'expected %s, found %r' % (' or '.join(expected), value or 'end of file'))
        position += 1
        return kind, value, line

    while tokens[position][0] != 'end':
        kind, value, line = tokens[position]
        if kind == 'punctuation' and value == '}':
            if len(stack) == 1:
                raise ReadError(path, line, 'closing brace without a group')
            stack.pop()
            position += 1
            continue
        take('word')
        name = value
        if take(':', '(')[1] == ':':
            statement = Node('simple', name, [take('word', 'string')[1]], line)
            take(';')
            stack[-1].children.append(statement)
            continue

        arguments = []
        while tokens[position][:2] != ('punctuation', ')'):
            arguments.append(take('word', 'string')[1])
            if tokens[position][:2] != ('punctuation', ')'):
                take(',')
        take(')')
        if take('{', ';')[1] == ';':
            stack[-1].children.append(Node('complex', name, arguments, line))
        else:
            group = Node('group', name, arguments, line)
            stack[-1].children.append(group)
            stack.append(group)

    if len(stack) != 1:
        raise ReadError(path, stack[-1].line, 'group %s is never closed' % stack[-1].name)
    libraries = [child for child in root.children if child.kind == 'group' and child.name == 'library']
    if len(root.children) != 1 or len(libraries) != 1:
        raise ReadError(path, root.children[0].line if root.children else 1, 'expected exactly one library group')
    return libraries[0]


# What each group may hold: simple attributes, complex attributes, groups.
# Anything else stops the run, because a statement that is not compared
# could hide a change.
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
SCHEMA = {
    'library': (
        {'comment', 'delay_model', 'simulation', 'leakage_power_unit', 'current_unit',
         'pulling_resistance_unit', 'time_unit', 'voltage_unit',
         'input_threshold_pct_rise', 'input_threshold_pct_fall',
         'output_threshold_pct_rise', 'output_threshold_pct_fall',
         'slew_lower_threshold_pct_rise', 'slew_lower_threshold_pct_fall',
         'slew_upper_threshold_pct_rise', 'slew_upper_threshold_pct_fall',
         'slew_derate_from_library', 'nom_process', 'nom_temperature', 'nom_voltage'},
        {'define', 'capacitive_load_unit', 'voltage_map', 'library_features'},
        {'lu_table_template', 'type', 'cell'}),
    'lu_table_template': ({'variable_1', 'variable_2'}, {'index_1', 'index_2'}, set()),
    'type': ({'base_type', 'data_type', 'bit_width', 'bit_from', 'bit_to'}, set(), set()),
    'cell': ({'area', 'is_macro_cell', 'timing_model_type'}, set(), {'pg_pin', 'pin', 'bus'}),
    'pg_pin': ({'pg_type', 'voltage_name'}, set(), set()),
    'bus': ({'bus_type', 'direction', 'capacitance'}, set(), {'pin'}),
    'pin': (
        {'direction', 'clock', 'same_signal', 'capacitance', 'rise_capacitance', 'fall_capacitance',
         'max_transition', 'max_capacitance'},
        {'rise_capacitance_range', 'fall_capacitance_range'},
        {'timing'}),
    'timing': ({'related_pin', 'timing_type', 'timing_sense', 'when', 'sdf_cond'}, set(), set(TABLES)),
    'table': (set(), {'values', 'index_1', 'index_2'}, set()),
}

PIN_STRUCTURE = ('direction', 'clock', 'same_signal', 'bus')
PIN_CAPACITANCE = ('capacitance', 'rise_capacitance', 'fall_capacitance',
                   'rise_capacitance_range', 'fall_capacitance_range')
PIN_LIMITS = ('max_transition', 'max_capacitance')


def statements(path, group, schema_name):
    """Attributes of one group by name, and its groups in order; fails on
    anything the schema does not place or on a repeated attribute."""
    simple, complex_, groups = SCHEMA[schema_name]
    attributes = {}
    members = []
    group.attribute_lines = {}
    for child in group.children:
        allowed = {'simple': simple, 'complex': complex_, 'group': groups}[child.kind]
        if child.name not in allowed:
            raise ReadError(path, child.line, '%s %s is not expected in %s' % (child.kind, child.name, group.name))
        if child.kind == 'group':
            members.append(child)
            continue
        value = child.arguments[0] if child.kind == 'simple' else tuple(child.arguments)
        if child.kind == 'complex' and child.name in ('define', 'voltage_map'):
            attributes.setdefault(child.name, []).append(value)
            continue
        if child.name in attributes:
            raise ReadError(path, child.line, '%s given twice in %s' % (child.name, group.name))
        attributes[child.name] = value
        group.attribute_lines[child.name] = child.line
    return attributes, members


def numbers(path, line, text):
    try:
        return [float(item) for item in text.split(',')]
    except ValueError:
        raise ReadError(path, line, 'not a list of numbers: %r' % text)


def read_table(path, group, templates):
    attributes, _ = statements(path, group, 'table')
    if len(group.arguments) != 1:
        raise ReadError(path, group.line, '%s needs exactly one template' % group.name)
    template = group.arguments[0]
    if template == 'scalar':
        indices = []
    elif template in templates:
        indices = list(templates[template])
    else:
        raise ReadError(path, group.line, 'unknown template %s' % template)
    for axis in (1, 2):
        name = 'index_%d' % axis
        if name in attributes:
            if len(indices) < axis:
                raise ReadError(path, group.line, '%s beyond the template of %s' % (name, group.name))
            indices[axis - 1] = tuple(numbers(path, group.attribute_lines[name], ','.join(attributes[name])))
    if 'values' not in attributes:
        raise ReadError(path, group.line, '%s has no values' % group.name)
    line = group.attribute_lines['values']
    rows = [numbers(path, line, row) for row in attributes['values']]

    if not indices:
        shape = (1, 1)
    elif len(indices) == 1:
        shape = (1, len(indices[0]))
    else:
        shape = (len(indices[0]), len(indices[1]))
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise ReadError(path, line, '%s values do not fit its index (%d by %d)' % (group.name, *shape))
    return {'indices': tuple(indices), 'values': rows, 'line': group.line}


def read_liberty(path):
    library = read_liberty_tree(path)
    header, members = statements(path, library, 'library')
    view = {'path': path, 'header': header, 'types': {}, 'pg_pins': {},
            'buses': {}, 'pins': {}, 'arcs': {}}

    templates = {}
    cells = []
    for group in members:
        name = group.arguments[0] if group.arguments else ''
        if group.name == 'lu_table_template':
            attributes, _ = statements(path, group, 'lu_table_template')
            templates[name] = [tuple(numbers(path, group.attribute_lines[key], ','.join(attributes[key])))
                               for key in ('index_1', 'index_2') if key in attributes]
        elif group.name == 'type':
            view['types'][name] = statements(path, group, 'type')[0]
        else:
            cells.append(group)
    if len(cells) != 1:
        raise ReadError(path, cells[1].line if cells else library.line, 'expected exactly one cell')

    cell = cells[0]
    view['cell'], cell_members = statements(path, cell, 'cell')
    view['cell']['name'] = cell.arguments[0]
    pins = []
    for group in cell_members:
        if group.name == 'pg_pin':
            view['pg_pins'][group.arguments[0]] = statements(path, group, 'pg_pin')[0]
        elif group.name == 'bus':
            attributes, bus_pins = statements(path, group, 'bus')
            view['buses'][group.arguments[0]] = attributes
            pins.extend((pin, group.arguments[0]) for pin in bus_pins)
        else:
            pins.append((group, None))

    for group, bus in pins:
        pin = group.arguments[0]
        if pin in view['pins']:
            raise ReadError(path, group.line, 'pin %s given twice' % pin)
        attributes, timings = statements(path, group, 'pin')
        attributes['bus'] = bus
        attributes['line'] = group.line
        view['pins'][pin] = attributes
        for timing in timings:
            attributes, tables = statements(path, timing, 'timing')
            key = (pin, attributes.get('related_pin', '-'), attributes.get('timing_type', '-'),
                   attributes.get('timing_sense', '-'), condition(attributes))
            if key in view['arcs']:
                raise ReadError(path, timing.line, 'second arc %s' % arc_name(key))
            arc = {'line': timing.line, 'tables': {}}
            for table in tables:
                if table.name in arc['tables']:
                    raise ReadError(path, table.line, '%s given twice in one arc' % table.name)
                arc['tables'][table.name] = read_table(path, table, templates)
            view['arcs'][key] = arc
    return view


def condition(attributes):
    parts = ['%s %s' % (name, attributes[name]) for name in ('when', 'sdf_cond') if name in attributes]
    return ', '.join(parts) or '-'


def arc_name(key):
    pin, related, timing_type, sense, when = key
    text = '%s %s' % (pin, timing_type) if related == '-' else '%s from %s %s' % (pin, related, timing_type)
    if sense != '-':
        text += ' ' + sense
    if when != '-':
        text += ' (%s)' % when
    return text


# Liberty comparison

CLASSES = {'cell_rise': 'delay', 'cell_fall': 'delay',
           'rise_transition': 'transition', 'fall_transition': 'transition',
           'rise_constraint': 'constraint', 'fall_constraint': 'constraint'}


def grid(table):
    indices = table['indices']
    if not indices:
        return [((), table['values'][0][0])]
    if len(indices) == 1:
        return [((x,), value) for x, value in zip(indices[0], table['values'][0])]
    return [((x, y), value) for x, row in zip(indices[0], table['values']) for y, value in zip(indices[1], row)]


def segment(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    return low, low + 1, (x - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, coordinates):
    """Linear in each axis and extrapolated past the ends, as timing
    analysis reads a table."""
    indices = table['indices']
    if not indices:
        return table['values'][0][0]
    if len(indices) == 1:
        row = table['values'][0]
        low, high, fraction = segment(indices[0], coordinates[0])
        return row[low] + fraction * (row[high] - row[low])
    low, high, fraction = segment(indices[0], coordinates[0])
    left, right, share = segment(indices[1], coordinates[1])
    values = table['values']
    near = values[low][left] + share * (values[low][right] - values[low][left])
    far = values[high][left] + share * (values[high][right] - values[high][left])
    return near + fraction * (far - near)


def point_text(coordinates):
    return 'index ' + ', '.join('%g' % x for x in coordinates) if coordinates else 'scalar'


def table_difference(old, new):
    """Largest difference, the point where it is found and the number of
    points compared. Tables on other index points are read at each
    other's points."""
    if old['indices'] == new['indices']:
        pairs = [(coordinates, a - b) for (coordinates, a), (_, b) in zip(grid(old), grid(new))]
    else:
        pairs = [(coordinates, a - lookup(new, coordinates)) for coordinates, a in grid(old)]
        pairs += [(coordinates, lookup(old, coordinates) - b) for coordinates, b in grid(new)]
    coordinates, difference = max(pairs, key=lambda pair: abs(pair[1]))
    return abs(difference), point_text(coordinates), len(pairs)


def number_difference(old, new):
    if isinstance(old, tuple):
        return max(abs(float(a) - float(b)) for a, b in zip(old, new))
    return abs(float(old) - float(new))


def compare_liberty(old, new, bound, interpolate, failures):
    for section in ('header', 'types', 'pg_pins', 'buses'):
        for name in sorted(set(old[section]) | set(new[section])):
            if old[section].get(name) != new[section].get(name):
                failures.append('library %s %s differs: %r against %r'
                                % (section, name, old[section].get(name), new[section].get(name)))
    for name in sorted(set(old['cell']) | set(new['cell'])):
        if old['cell'].get(name) != new['cell'].get(name):
            failures.append('cell attribute %s differs: %r against %r'
                            % (name, old['cell'].get(name), new['cell'].get(name)))

    pins = sorted(set(old['pins']) & set(new['pins']))
    for side, this, other in (('old', old, new), ('new', new, old)):
        for pin in sorted(set(this['pins']) - set(other['pins'])):
            failures.append('pin only in %s file: %s (line %d)' % (side, pin, this['pins'][pin]['line']))

    pin_figures = {'capacitance': (0.0, 'pF', '-'), 'limits': (0.0, '', '-')}
    for pin in pins:
        a, b = old['pins'][pin], new['pins'][pin]
        for name in PIN_STRUCTURE:
            if a.get(name) != b.get(name):
                failures.append('pin %s %s differs: %r against %r' % (pin, name, a.get(name), b.get(name)))
        for group, names in (('capacitance', PIN_CAPACITANCE), ('limits', PIN_LIMITS)):
            for name in names:
                if (name in a) != (name in b):
                    failures.append('pin %s has %s in one file only' % (pin, name))
                elif name in a:
                    difference = number_difference(a[name], b[name])
                    if difference > pin_figures[group][0]:
                        unit = 'ns' if name == 'max_transition' else 'pF'
                        pin_figures[group] = (difference, unit, '%s %s' % (pin, name))

    arcs = []
    for side, this, other in (('old', old, new), ('new', new, old)):
        for key in sorted(set(this['arcs']) - set(other['arcs'])):
            failures.append('arc only in %s file: %s (line %d)' % (side, arc_name(key), this['arcs'][key]['line']))

    largest = {group: {kind: None for kind in ('delay', 'transition', 'constraint')}
               for group in ('same', 'other')}
    counts = {'same': [0, 0], 'other': [0, 0]}
    over_bound = []
    for key in sorted(set(old['arcs']) & set(new['arcs'])):
        a, b = old['arcs'][key]['tables'], new['arcs'][key]['tables']
        for side, this, other in (('old', a, b), ('new', b, a)):
            for table in sorted(set(this) - set(other)):
                failures.append('table only in %s file: %s %s' % (side, arc_name(key), table))
        row = {'key': key, 'largest': None, 'table': '-', 'delay': None, 'transition': None,
               'constraint': None, 'indices': 'same'}
        for table in [name for name in TABLES if name in a and name in b]:
            lines = (a[table]['line'], b[table]['line'])
            if len(a[table]['indices']) != len(b[table]['indices']):
                failures.append('index differs: %s %s has %d axes against %d (lines %d and %d)'
                                % (arc_name(key), table, len(a[table]['indices']), len(b[table]['indices']), *lines))
                continue
            group = 'same' if a[table]['indices'] == b[table]['indices'] else 'other'
            if group == 'other':
                row['indices'] = 'other'
                if not interpolate:
                    failures.append('index differs: %s %s (lines %d and %d)' % (arc_name(key), table, *lines))
            difference, point, compared = table_difference(a[table], b[table])
            counts[group][0] += 1
            counts[group][1] += compared
            kind = CLASSES[table]
            if row[kind] is None or difference > row[kind]:
                row[kind] = difference
            if row['largest'] is None or difference > row['largest']:
                row['largest'], row['table'] = difference, table
            if largest[group][kind] is None or difference > largest[group][kind][0]:
                largest[group][kind] = (difference, key, table, point)
            if difference > bound + 1e-9:
                over_bound.append((difference, key, table, point))
        arcs.append(row)

    over_bound.sort(key=lambda item: (-item[0], item[1], item[2]))
    for difference, key, table, point in over_bound:
        failures.append('table difference %.5f ns exceeds the bound %.3f ns: %s %s at %s'
                        % (difference, bound, arc_name(key), table, point))
    arcs.sort(key=lambda row: (-(row['largest'] or 0.0), row['key']))
    return {'pins': len(pins), 'arcs': arcs, 'counts': counts, 'largest': largest,
            'pin_figures': pin_figures, 'over_bound': len(over_bound)}


# LEF reader

def read_lef(path):
    view = {'path': path, 'header': {}, 'macro': None, 'size': None, 'class': None, 'foreign': None,
            'pins': {}, 'obstruction': []}
    pin = port = layer = None
    in_obstruction = False
    state = 'top'
    number = 0

    def fail(message=None):
        raise ReadError(path, number, message or 'cannot place this line in %s' % state)

    def coordinates(items):
        try:
            return tuple(round(float(item), 4) for item in items)
        except ValueError:
            fail('coordinate that is not a number')

    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words or words[0].startswith('#'):
                continue
            keyword = words[0]
            if words[-1] != ';' and keyword not in ('UNITS', 'MACRO', 'PIN', 'PORT', 'OBS', 'END'):
                fail('statement without a closing semicolon')

            if state == 'top':
                if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
                    view['header'][keyword] = ' '.join(words[1:-1])
                elif words == ['UNITS']:
                    state = 'units'
                elif keyword == 'MACRO' and len(words) == 2 and view['macro'] is None:
                    view['macro'] = words[1]
                    state = 'macro'
                elif words == ['END', 'LIBRARY'] and view['macro'] is not None:
                    state = 'done'
                else:
                    fail()
            elif state == 'units':
                if keyword == 'DATABASE':
                    view['header']['DATABASE'] = ' '.join(words[1:-1])
                elif words == ['END', 'UNITS']:
                    state = 'top'
                else:
                    fail()
            elif state == 'macro':
                if keyword == 'FOREIGN':
                    view['foreign'] = ' '.join(words[1:-1])
                elif keyword == 'CLASS':
                    view['class'] = ' '.join(words[1:-1])
                elif keyword == 'SIZE' and len(words) == 5 and words[2] == 'BY':
                    view['size'] = coordinates(words[1:4:2])
                elif keyword == 'PIN' and len(words) == 2:
                    pin = words[1]
                    if pin in view['pins']:
                        fail('pin %s given twice' % pin)
                    view['pins'][pin] = {'line': number, 'attributes': {}, 'antenna': [], 'ports': []}
                    state = 'pin'
                elif words == ['OBS']:
                    in_obstruction = True
                    layer = None
                    state = 'shapes'
                elif words == ['END', view['macro']]:
                    state = 'top'
                else:
                    fail()
            elif state == 'pin':
                if keyword in ('DIRECTION', 'USE'):
                    view['pins'][pin]['attributes'][keyword] = ' '.join(words[1:-1])
                elif keyword.startswith('ANTENNA'):
                    view['pins'][pin]['antenna'].append(' '.join(words[:-1]))
                elif words == ['PORT']:
                    port = []
                    view['pins'][pin]['ports'].append(port)
                    in_obstruction = False
                    layer = None
                    state = 'shapes'
                elif words == ['END', pin]:
                    state = 'macro'
                else:
                    fail()
            elif state == 'shapes':
                if keyword == 'LAYER' and len(words) == 3:
                    layer = words[1]
                elif keyword == 'RECT' and len(words) == 6 and layer is not None:
                    shapes = view['obstruction'] if in_obstruction else port
                    shapes.append((layer, coordinates(words[1:5])))
                elif words == ['END']:
                    state = 'macro' if in_obstruction else 'pin'
                else:
                    fail()
            else:
                fail('line after END LIBRARY')
    if state != 'done':
        fail('file ends in %s' % state)
    return view


def compare_lef(old, new, failures):
    findings = []
    for name, a, b in (('macro', old['macro'], new['macro']), ('size', old['size'], new['size']),
                       ('class', old['class'], new['class']), ('foreign', old['foreign'], new['foreign']),
                       ('header', old['header'], new['header'])):
        same = a == b
        findings.append((name, same))
        if not same:
            failures.append('LEF %s differs: %r against %r' % (name, a, b))

    for side, this, other in (('old', old, new), ('new', new, old)):
        for pin in sorted(set(this['pins']) - set(other['pins'])):
            failures.append('LEF pin only in %s file: %s (line %d)' % (side, pin, this['pins'][pin]['line']))
    findings.append(('pin names', set(old['pins']) == set(new['pins'])))

    shapes_moved = attributes_changed = antenna_changed = 0
    for pin in sorted(set(old['pins']) & set(new['pins'])):
        a, b = old['pins'][pin], new['pins'][pin]
        if sorted(sorted(port) for port in a['ports']) != sorted(sorted(port) for port in b['ports']):
            shapes_moved += 1
            failures.append('LEF pin %s shapes differ (lines %d and %d)' % (pin, a['line'], b['line']))
        if a['attributes'] != b['attributes']:
            attributes_changed += 1
            failures.append('LEF pin %s direction or use differs: %r against %r'
                            % (pin, a['attributes'], b['attributes']))
        if sorted(a['antenna']) != sorted(b['antenna']):
            antenna_changed += 1
    findings.append(('pin shapes', shapes_moved == 0))
    findings.append(('pin direction and use', attributes_changed == 0))

    obstruction_same = sorted(old['obstruction']) == sorted(new['obstruction'])
    findings.append(('obstruction', obstruction_same))
    if not obstruction_same:
        failures.append('LEF obstruction differs')
    return {'pins': len(set(old['pins']) & set(new['pins'])), 'findings': findings,
            'antenna_changed': antenna_changed}


# Report

def describe(item):
    if item is None:
        return 'none compared'
    difference, key, table, point = item
    return '%.5f ns  %s, %s at %s' % (difference, arc_name(key), table, point)


def liberty_report(options, old, new, result):
    same, other = result['counts']['same'], result['counts']['other']
    largest = result['largest']
    if options.indices == 'interpolate':
        indices = 'compared by interpolation'
    else:
        indices = "fail, and are read at each other's points for the figures"
    lines = ['Liberty comparison' + (', %s corner' % options.corner if options.corner else ''),
             'Old: %s' % old['path'],
             'New: %s' % new['path'],
             'Bound: %.3f ns on every table value%s' % (options.bound, ' (default)' if options.bound == 0.05 else ''),
             'Tables on other index points: %s' % indices,
             '',
             'Compared',
             '  pins                         %d' % result['pins'],
             '  arcs                         %d' % len(result['arcs']),
             '  tables on the same points    %d (%d values)' % tuple(same),
             '  tables on other points       %d (%d points)' % tuple(other),
             '']
    for group, title in (('same', 'Largest difference on the same index points'),
                         ('other', 'Largest difference on other index points, by linear interpolation')):
        lines.append(title)
        for kind in ('delay', 'transition', 'constraint'):
            lines.append('  %-10s  %s' % (kind, describe(largest[group][kind])))
    lines += ['Pins',
              '  capacitance                      %.6f %s  %s' % result['pin_figures']['capacitance'],
              '  max_transition, max_capacitance  %.6f %s  %s' % result['pin_figures']['limits'],
              '',
              'Tables over the bound: %d' % result['over_bound'],
              '']

    summary = ['%d pins, %d arcs, %d table points' % (result['pins'], len(result['arcs']), same[1] + other[1])]
    for kind in ('delay', 'transition', 'constraint'):
        items = [largest[group][kind] for group in ('same', 'other') if largest[group][kind]]
        if items:
            difference, key, table, _ = max(items, key=lambda item: item[0])
            summary.append('%s %.5f ns (%s %s)' % (kind, difference, arc_name(key), table))
    summary.append('%d tables on other index points' % other[0])
    return lines, summary


def write_arcs(path, arcs):
    with open(path, 'w') as handle:
        handle.write('largest_ns\tpin\trelated_pin\ttiming_type\ttiming_sense\tcondition'
                     '\ttable\tdelay_ns\ttransition_ns\tconstraint_ns\tindex_points\n')
        for row in arcs:
            figures = ['-' if row[name] is None else '%.5f' % row[name]
                       for name in ('largest', 'delay', 'transition', 'constraint')]
            handle.write('\t'.join([figures[0], *row['key'], row['table'], *figures[1:], row['indices']]) + '\n')


def lef_report(old, new, result):
    lines = ['LEF comparison',
             'Old: %s' % old['path'],
             'New: %s' % new['path'],
             'Compared: %d pins' % result['pins']]
    lines += ['  %-22s %s' % (name, 'same' if same else 'different') for name, same in result['findings']]
    lines += ['  pins with other antenna figures  %d (reported, not checked)' % result['antenna_changed'], '']
    differing = [name for name, same in result['findings'] if not same]
    summary = ['%d pins' % result['pins'],
               'differs in %s' % ', '.join(differing) if differing else 'size, pins and shapes the same']
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs=2, metavar=('OLD', 'NEW'), help='Liberty files of one corner')
    parser.add_argument('--lef', nargs=2, metavar=('OLD', 'NEW'), help='LEF abstracts')
    parser.add_argument('--corner', help='corner name for the report')
    parser.add_argument('--bound', type=float, default=0.05, help='largest table difference allowed, ns')
    parser.add_argument('--indices', choices=('exact', 'interpolate'), default='exact',
                        help='whether tables on other index points fail')
    parser.add_argument('--report', help='text report, also printed')
    parser.add_argument('--arcs', help='TSV of every arc with its largest difference')
    parser.add_argument('--summary', help='file to append a one-line result to')
    options = parser.parse_args()
    if not options.liberty and not options.lef:
        parser.error('give --liberty, --lef or both')
    if options.arcs and not options.liberty:
        parser.error('--arcs needs --liberty')

    name = (options.corner or 'Liberty') if options.liberty else 'LEF'
    failures = []
    lines = []
    summary = []
    try:
        if options.liberty:
            old, new = (read_liberty(path) for path in options.liberty)
            result = compare_liberty(old, new, options.bound, options.indices == 'interpolate', failures)
            more_lines, more_summary = liberty_report(options, old, new, result)
            lines += more_lines
            summary += more_summary
            if options.arcs:
                write_arcs(options.arcs, result['arcs'])
        if options.lef:
            old, new = (read_lef(path) for path in options.lef)
            more_lines, more_summary = lef_report(old, new, compare_lef(old, new, failures))
            lines += more_lines
            summary += more_summary
        status = 1 if failures else 0
    except (ReadError, OSError) as error:
        lines.append('ERROR %s' % error)
        failures.append('cannot read %s' % error)
        summary = failures[-1:]
        status = 2

    # Index and bound faults can run into the hundreds, so the report shows
    # the first of each kind and the arc table marks every arc.
    shown = {}
    for failure in failures:
        kind = next((prefix for prefix in ('index differs', 'table difference') if failure.startswith(prefix)), failure)
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 20:
            lines.append('FAIL %s' % failure)
    for kind, count in shown.items():
        if count > 20:
            lines.append('FAIL %s: %d more, listed in the arc table' % (kind, count - 20))
    verdict = 'FAIL, %d fault%s' % (len(failures), 's' * (len(failures) > 1)) if failures else 'PASS'
    lines.append('Result %s: %s' % (name, verdict))

    text = '\n'.join(lines) + '\n'
    if options.report:
        with open(options.report, 'w') as handle:
            handle.write(text)
    if options.summary:
        with open(options.summary, 'a') as handle:
            handle.write('%s: %s; %s\n' % (name, verdict, '; '.join(summary)))
    sys.stdout.write(text)
    return status


if __name__ == '__main__':
    sys.exit(main())

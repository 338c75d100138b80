#!/usr/bin/env python3
"""Release extraction with the patch's nets estimated, for timing before the route.

New and changed nets get a tree along their pins (a rectilinear spanning
tree, each edge split in two with half its capacitance at either end); a
net that only gains loads keeps its extraction, and each new load hangs on
a wire from the nearest pin that was there before.

    estimate_spef.py RELEASE.spef TOUCHED_PLACES.tsv OHM_PER_UM FF_PER_UM DBU OUT.spef
"""
import re
import sys


def plain(name):
    return name.replace('\\', '')


def escaped(name):
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', plain(name))


def read_places(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            net, kind, instance, pin, direction, cell, x, y, added = line.rstrip('\n').split('\t')
            entry = nets.setdefault(plain(net), {'kind': kind, 'pins': []})
            entry['pins'].append({'instance': plain(instance), 'pin': pin, 'direction': direction,
                                  'cell': cell, 'x': int(x), 'y': int(y), 'added': added == '1'})
    return nets


def spanning_tree(points):
    """Edges (i, j, length) of a rectilinear minimum spanning tree, Prim's."""
    count = len(points)
    inside = {0}
    best = {i: (abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]), 0) for i in range(1, count)}
    edges = []
    while best:
        i = min(best, key=lambda k: best[k][0])
        length, j = best.pop(i)
        edges.append((j, i, length))
        inside.add(i)
        for k in best:
            distance = abs(points[k][0] - points[i][0]) + abs(points[k][1] - points[i][1])
            if distance < best[k][0]:
                best[k] = (distance, i)
    return edges


class Writer:
    def __init__(self, ohm, farad, dbu):
        self.ohm = ohm
        self.farad = farad
        self.dbu = dbu

    def wire(self, length):
        microns = length / self.dbu
        return microns * self.ohm, microns * self.farad

    def segment(self, net_index, node_a, node_b, length, caps, resistors, number):
        """Two halves of a wire between two nodes through a middle node."""
        resistance, capacitance = self.wire(length)
        middle = '*%s:%d' % (net_index, number)
        caps.append((node_a, capacitance / 4))
        caps.append((middle, capacitance / 2))
        caps.append((node_b, capacitance / 4))
        resistors.append((node_a, middle, resistance / 2))
        resistors.append((middle, node_b, resistance / 2))
        return capacitance


def block(net_index, total, conns, caps, resistors):
    lines = ['*D_NET *%s %.6g\n' % (net_index, total), '*CONN\n']
    lines += conns
    lines.append('*CAP\n')
    lines += ['%d %s %.6g\n' % (n + 1, node, value) for n, (node, value) in enumerate(caps)]
    lines.append('*RES\n')
    lines += ['%d %s %s %.6g\n' % (n + 1, a, b, value) for n, (a, b, value) in enumerate(resistors)]
    lines.append('*END\n\n')
    return lines


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    spef_path, places_path, ohm, femtofarad, dbu, out_path = sys.argv[1:]
    writer = Writer(float(ohm), float(femtofarad) * 1e-3, float(dbu))
    touched = read_places(places_path)

    with open(spef_path) as handle:
        text = handle.readlines()

    # Name map, both ways
    index_of = {}
    name_of = {}
    map_start = map_end = None
    for number, line in enumerate(text):
        if line.startswith('*NAME_MAP'):
            map_start = number
        elif map_start is not None and map_end is None:
            match = re.match(r'\*(\d+)\s+(\S+)', line)
            if match:
                index_of[plain(match.group(2))] = match.group(1)
                name_of[match.group(1)] = plain(match.group(2))
                last_entry = number
            elif line.strip():
                map_end = last_entry + 1
    if map_start is None or map_end is None:
        raise SystemExit('estimate_spef: no name map in %s' % spef_path)
    next_index = max(int(index) for index in name_of) + 1
    added_names = []

    def index(name):
        nonlocal next_index
        if name not in index_of:
            index_of[name] = str(next_index)
            name_of[str(next_index)] = name
            added_names.append('*%d %s\n' % (next_index, escaped(name)))
            next_index += 1
        return index_of[name]

    def pin_node(pin):
        return '*%s:%s' % (index(pin['instance']), pin['pin'])

    def conn(pin):
        return '*I %s %s *D %s\n' % (pin_node(pin), pin['direction'], pin['cell'])

    # Release nets: kept as they are, dropped for an estimate, or given branches
    output = []
    seen = set()
    position = map_end
    while position < len(text):
        line = text[position]
        if not line.startswith('*D_NET'):
            output.append(line)
            position += 1
            continue
        end = position
        while not text[end].startswith('*END'):
            end += 1
        end += 1
        if end < len(text) and not text[end].strip():
            end += 1
        fields = line.split()
        net_name = name_of.get(fields[1].lstrip('*'))
        entry = touched.get(net_name)
        if entry is None:
            output.extend(text[position:end])
        elif entry['kind'] == 'branch':
            seen.add(net_name)
            output.extend(branched(text[position:end], fields[1].lstrip('*'), entry, pin_node, conn, writer))
        elif entry['kind'] == 'changed':
            seen.add(net_name)
        else:
            raise SystemExit('estimate_spef: new net %s is in the release extraction' % net_name)
        position = end
    body = output

    # Estimated nets
    estimated = []
    for net_name, entry in sorted(touched.items()):
        if entry['kind'] == 'branch':
            if net_name not in seen:
                raise SystemExit('estimate_spef: %s keeps its wires but has no extraction' % net_name)
            continue
        if entry['kind'] == 'changed' and net_name not in seen:
            raise SystemExit('estimate_spef: changed net %s has no extraction' % net_name)
        net_index = index(net_name)
        pins = entry['pins']
        points = [(pin['x'], pin['y']) for pin in pins]
        caps, resistors = [], []
        total = 0.0
        for number, (a, b, length) in enumerate(spanning_tree(points)):
            total += writer.segment(net_index, pin_node(pins[a]), pin_node(pins[b]), length, caps, resistors, number + 1)
        estimated.extend(block(net_index, total, [conn(pin) for pin in pins], caps, resistors))

    with open(out_path, 'w') as handle:
        handle.writelines(text[:map_end])
        handle.writelines(added_names)
        handle.writelines(body)
        handle.writelines(estimated)


def branched(lines, net_index, entry, pin_node, conn, writer):
    """A release net's block with a wire from its nearest old pin to each added pin."""
    section = None
    conns, caps, resistors = [], [], []
    nodes = set()
    total = float(lines[0].split()[2])
    for line in lines[1:]:
        if line.startswith('*CONN'):
            section = 'conn'
        elif line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*END'):
            section = None
        elif line.strip() and section == 'conn':
            conns.append(line)
        elif line.strip() and section == 'cap':
            fields = line.split()
            caps.append(fields[1:])
            nodes.update(node for node in fields[1:-1] if node.startswith('*%s:' % net_index))
        elif line.strip() and section == 'res':
            fields = line.split()
            resistors.append(fields[1:])
            nodes.update(fields[1:3])
    numbers = [int(node.split(':')[1]) for node in nodes
               if node.startswith('*%s:' % net_index) and node.split(':')[1].isdigit()]
    number = max(numbers, default=0)
    old = [pin for pin in entry['pins'] if not pin['added']]
    if not old:
        raise SystemExit('estimate_spef: branch net without old pins')
    new_caps, new_resistors = [], []
    for pin in entry['pins']:
        if not pin['added']:
            continue
        nearest = min(old, key=lambda o: abs(o['x'] - pin['x']) + abs(o['y'] - pin['y']))
        length = abs(nearest['x'] - pin['x']) + abs(nearest['y'] - pin['y'])
        number += 1
        total += writer.segment(net_index, pin_node(nearest), pin_node(pin), length, new_caps, new_resistors, number)
        conns.append(conn(pin))
    caps = [' '.join(fields[:-1]) + ' ' + fields[-1] for fields in caps]
    caps += ['%s %.6g' % (node, value) for node, value in new_caps]
    resistors = [' '.join(fields) for fields in resistors]
    resistors += ['%s %s %.6g' % (a, b, value) for a, b, value in new_resistors]
    result = ['*D_NET *%s %.6g\n' % (net_index, total), '*CONN\n'] + conns + ['*CAP\n']
    result += ['%d %s\n' % (n + 1, item) for n, item in enumerate(caps)]
    result += ['*RES\n'] + ['%d %s\n' % (n + 1, item) for n, item in enumerate(resistors)]
    result += ['*END\n\n']
    return result


if __name__ == '__main__':
    main()

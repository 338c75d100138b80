"""Flat gate-level netlists as and-inverter graphs, shared by the ECO scripts."""

import hashlib
import os
import re
import shutil
import subprocess
import tempfile


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    cell.pins[pin] = None
                elif re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped):
                    cell.sequential = True
                elif 'clock_gating_integrated_cell' in stripped:
                    cell.sequential = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        cell.pins[pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and depth == pin_depth + 1:
                        cell.functions[pin] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def parse_function(text):
    """Liberty function string to a nested tuple: ('var', n), ('const', v), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '(':
            node = or_expr()
            if take() != ')':
                raise ValueError('unbalanced function ' + text)
        elif token == '!':
            node = ('not', primary())
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def xor_expr():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def and_expr():
        node = xor_expr()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, xor_expr())
        return node

    def or_expr():
        node = and_expr()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, and_expr())
        return node

    node = or_expr()
    if position[0] != len(tokens):
        raise ValueError('cannot read function ' + text)
    return node


def read_lef_pins(path):
    """Macro pins of a LEF: {macro: {pin: direction}}."""
    macros = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                macros[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
                macros[macro][pin] = None
            elif words[0] == 'DIRECTION' and pin:
                macros[macro][pin] = words[1].lower()
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


# Verilog

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]", re.S)


def odb_name(token):
    """Name of a net or instance as the layout database and its netlists give it."""
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


def plain_name(name):
    return name.replace('\\[', '[').replace('\\]', ']')


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    """A flat module: ports by bit, instances with one net (or constant) per pin bit."""

    def __init__(self, path, macros):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self._read(path, macros)

    def _read(self, path, macros):
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith('/')]
        index = 0
        ranges = {}

        def expression():
            nonlocal index
            token = tokens[index]
            if token == '{':
                index += 1
                bits = []
                while tokens[index] != '}':
                    if tokens[index] == ',':
                        index += 1
                        continue
                    bits.extend(expression())
                index += 1
                return bits
            if token == ')':
                return []
            index += 1
            if "'" in token:
                width, value = token.split("'")
                number = int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0].lower()])
                return ['1\'b%d' % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
            if tokens[index] == '[':
                bit = tokens[index + 1]
                index += 3
                return ['%s[%s]' % (token, bit)]
            if token in ranges:
                high, low = ranges[token]
                step = -1 if high >= low else 1
                return ['%s[%d]' % (token, bit) for bit in range(high, low + step, step)]
            return [odb_name(token)]

        while index < len(tokens):
            token = tokens[index]
            if token == 'module':
                while tokens[index] != ';':
                    index += 1
                index += 1
            elif token in ('input', 'output', 'inout', 'wire'):
                index += 1
                bounds = None
                if tokens[index] == '[':
                    bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                names = []
                while tokens[index] != ';':
                    if tokens[index] != ',':
                        names.append(odb_name(tokens[index]))
                    index += 1
                index += 1
                for name in names:
                    if bounds:
                        ranges[name] = bounds
                        step = -1 if bounds[0] >= bounds[1] else 1
                        bits = ['%s[%d]' % (name, bit) for bit in range(bounds[0], bounds[1] + step, step)]
                    else:
                        bits = [name]
                    if token == 'input':
                        self.inputs.extend(bits)
                    elif token == 'output':
                        self.outputs.extend(bits)
                    elif token == 'inout':
                        raise ValueError('%s: inout port %s' % (path, name))
            elif token == 'endmodule':
                index += 1
            elif token == 'assign':
                raise ValueError('%s: assign statements are not read' % path)
            else:
                master = token
                name = odb_name(tokens[index + 1])
                index += 2
                if tokens[index] != '(':
                    raise ValueError('%s: cannot read instance %s' % (path, name))
                index += 1
                instance = Instance(master, name)
                while tokens[index] != ')':
                    if tokens[index] == ',':
                        index += 1
                        continue
                    if tokens[index] != '.':
                        raise ValueError('%s: positional pins on %s' % (path, name))
                    pin = tokens[index + 1]
                    index += 3
                    bits = expression()
                    index += 1
                    if len(bits) == 1 and (master not in macros or pin in macros[master]):
                        instance.pins[pin] = bits[0]
                    else:
                        width = len(bits)
                        for position, bit in enumerate(bits):
                            instance.pins['%s[%d]' % (pin, width - 1 - position)] = bit
                index += 2
                self.instances[name] = instance


# And-inverter graph with structural hashing; literal = 2 * node + complement

class Aig:
    def __init__(self):
        self.nodes = [None]
        self.leaves = {}
        self.names = {}
        self.table = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = len(self.nodes)
            self.names[len(self.nodes)] = name
            self.nodes.append(None)
        return 2 * self.leaves[name]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return 2 * self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def build(self, node, inputs):
        kind = node[0]
        if kind == 'var':
            return inputs[node[1]]
        if kind == 'const':
            return node[1]
        if kind == 'not':
            return self.build(node[1], inputs) ^ 1
        a = self.build(node[1], inputs)
        b = self.build(node[2], inputs)
        return {'and': self.conj, 'or': self.disj, 'xor': self.xor}[kind](a, b)

    def support(self, literals):
        """Nodes in the cones of the literals, children before parents."""
        seen = set()
        order = []
        stack = [(lit >> 1, False) for lit in literals]
        while stack:
            node, done = stack.pop()
            if done:
                order.append(node)
                continue
            if node in seen or node == 0:
                continue
            seen.add(node)
            stack.append((node, True))
            if self.nodes[node] is not None:
                a, b = self.nodes[node]
                stack.append((a >> 1, False))
                stack.append((b >> 1, False))
        return order

    def simulate(self, words, seed='eco'):
        """Random values of every node, as integers of 64 * words bits; leaves draw by name."""
        width = 64 * words
        mask = (1 << width) - 1
        values = [0] * len(self.nodes)
        for node, entry in enumerate(self.nodes):
            if node == 0:
                continue
            if entry is None:
                digest = hashlib.shake_256((seed + self.names[node]).encode()).digest(width // 8)
                values[node] = int.from_bytes(digest, 'little')
            else:
                a, b = entry
                va = values[a >> 1] ^ (mask if a & 1 else 0)
                vb = values[b >> 1] ^ (mask if b & 1 else 0)
                values[node] = va & vb
        return values, mask

    def equal(self, a, b):
        """True if the two literals are one function, proved by SAT on their miter."""
        if a == b:
            return True
        if a == b ^ 1:
            return False
        solver = shutil.which('z3')
        if solver is None:
            raise RuntimeError('no SAT solver: z3 is not on PATH')
        order = self.support([a, b])
        variable = {node: index + 1 for index, node in enumerate(order)}
        clauses = []

        def literal(lit):
            if lit >> 1 == 0:
                return None
            value = variable[lit >> 1]
            return -value if lit & 1 else value

        for node in order:
            entry = self.nodes[node]
            if entry is None:
                continue
            out = variable[node]
            la, lb = literal(entry[0]), literal(entry[1])
            clauses.append([-out, la])
            clauses.append([-out, lb])
            clauses.append([out, -la, -lb])
        # constant inputs never reach here: conj folds them
        miter = len(order) + 1
        la, lb = literal(a), literal(b)
        if la is None or lb is None:
            constant = a if la is None else b
            other = lb if la is None else la
            clauses.append([other] if constant == 0 else [-other])
        else:
            clauses.append([-miter, la, lb])
            clauses.append([-miter, -la, -lb])
            clauses.append([miter, -la, lb])
            clauses.append([miter, la, -lb])
            clauses.append([miter])
        with tempfile.NamedTemporaryFile('w', suffix='.cnf', delete=False) as handle:
            handle.write('p cnf %d %d\n' % (miter, len(clauses)))
            for clause in clauses:
                handle.write(' '.join(map(str, clause)) + ' 0\n')
            path = handle.name
        try:
            result = subprocess.run([solver, '-dimacs', path], capture_output=True, text=True, timeout=600)
        finally:
            os.unlink(path)
        verdict = result.stdout.split('\n')[0].strip()
        if verdict in ('s UNSATISFIABLE', 'unsat'):
            return True
        if verdict in ('s SATISFIABLE', 'sat'):
            return False
        raise RuntimeError('SAT solver gave no answer: ' + result.stdout[:200] + result.stderr[:200])


# Netlist functions over named leaves

def read_library(liberty, macro_lefs):
    """Cell functions from the Liberty file and pin directions of the macros."""
    cells = read_liberty(liberty)
    macros = {}
    for lef in macro_lefs:
        macros.update(read_lef_pins(lef))
    return cells, macros


def read_registers(path):
    """Register record of synthesis: {instance: source} for kept registers, and the sources removed."""
    kept = {}
    removed = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 5:
                continue
            source, fate, instance, pin, polarity = fields[:5]
            if fate == 'kept':
                if pin != 'Q' or polarity != 'same':
                    raise ValueError('%s: register %s kept as %s %s' % (path, source, pin, polarity))
                kept[plain_name(instance)] = source
            else:
                removed.add(source)
    return kept, removed


def read_logic(netlist, registers, cells, macros, aig):
    """A synthesized or routed netlist as logic, with the registers that synthesis removed."""
    kept, removed = read_registers(registers)
    return Logic(Netlist(netlist, macros), cells, macros, kept, aig), removed


class Logic:
    """Functions of a netlist's nets in a shared graph. Leaves are named by what they
    are (register, port, macro pin), never by gate or net names."""

    def __init__(self, netlist, cells, macros, registers, aig):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.registers = registers
        self.aig = aig
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name in netlist.inputs:
            self.driver[name] = ('port', name)
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                if self.is_output(instance, pin):
                    if net in self.driver:
                        raise ValueError('%s: net %s has two drivers' % (netlist.path, net))
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.memo = {}

    def is_output(self, instance, pin):
        if instance.master in self.macros:
            base = pin.split('[')[0] if pin not in self.macros[instance.master] else pin
            direction = self.macros[instance.master].get(pin) or self.macros[instance.master].get(base)
            if direction is None:
                direction = self.macros[instance.master].get(pin)
            return direction == 'output'
        cell = self.cells.get(instance.master)
        if cell is None:
            raise ValueError('%s: no Liberty cell %s' % (self.netlist.path, instance.master))
        return cell.pins.get(pin) == 'output'

    def register_name(self, instance):
        return self.registers.get(plain_name(instance.name))

    def leaf_name(self, net):
        kind = self.driver.get(net)
        if kind is None:
            return 'undriven:' + net
        if kind[0] == 'port':
            return 'port:' + kind[1]
        instance, pin = kind
        if instance.master in self.macros:
            return 'pin:%s/%s' % (plain_name(instance.name), pin)
        source = self.register_name(instance)
        if source is not None:
            return 'reg:' + source + ('' if pin == 'Q' else ':' + pin)
        return 'seq:%s/%s' % (plain_name(instance.name), pin)

    def literal(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        open_nets = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            kind = self.driver.get(current)
            if kind is None or kind[0] == 'port' or kind[0].master in self.macros \
                    or self.cells[kind[0].master].sequential:
                self.memo[current] = self.aig.leaf(self.leaf_name(current))
                continue
            instance, pin = kind
            cell = self.cells[instance.master]
            if not expanded:
                if current in open_nets:
                    raise ValueError('%s: combinational loop through %s' % (self.netlist.path, current))
                open_nets.add(current)
                stack.append((current, True))
                for input_pin, connected in instance.pins.items():
                    if cell.pins.get(input_pin) == 'input' and not connected.startswith("1'b") \
                            and connected not in self.memo:
                        if connected in open_nets:
                            raise ValueError('%s: combinational loop through %s' % (self.netlist.path, connected))
                        stack.append((connected, False))
                continue
            open_nets.discard(current)
            if pin not in cell.functions:
                raise ValueError('%s: %s has no function on %s' % (self.netlist.path, instance.master, pin))
            function = parse_cached(cell.functions[pin])
            inputs = {}
            for input_pin, direction in cell.pins.items():
                if direction == 'input':
                    connected = instance.pins.get(input_pin)
                    if connected is None:
                        inputs[input_pin] = self.aig.leaf('open:%s/%s' % (plain_name(instance.name), input_pin))
                    elif connected.startswith("1'b"):
                        inputs[input_pin] = int(connected[-1])
                    else:
                        inputs[input_pin] = self.memo[connected]
            self.memo[current] = self.aig.build(function, inputs)
        return self.memo[net]

    def pin_literal(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            return self.aig.leaf('open:%s/%s' % (plain_name(instance.name), pin))
        return self.literal(net)


_parsed = {}


def parse_cached(text):
    if text not in _parsed:
        _parsed[text] = parse_function(text)
    return _parsed[text]

#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist, or write a broken copy."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_(df|sdf|sed)")
LATCH = re.compile(r"sg13g2_dl(l|h)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name -> (direction, msb, lsb)
        self.instances = {}      # instance name -> (cell, {pin bit: net})
        self.loads = {}          # net -> [(instance, pin bit)]
        self.assigns = {}        # net -> [net it drives]
        self.outputs = set()
        self.drivers = {}        # net -> (instance, pin bit)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_reference(stream, position):
    """A net reference: name, name[bit], a constant or a concatenation."""
    token = stream[position]
    if token == "{":
        nets = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            net, position = read_reference(stream, position)
            nets.extend(net)
        return nets, position + 1
    name = net_name(token)
    position += 1
    if position + 2 < len(stream) and stream[position] == "[" and stream[position + 2] == "]":
        name = f"{name}[{stream[position + 1]}]"
        position += 3
    return [name], position


def parse(paths):
    stream = []
    for path in paths:
        with open(path) as handle:
            stream.extend(tokens(handle.read()))
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(net_name(stream[position + 1]))
        modules[module.name] = module
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if stream[position] == "[":
                    msb = int(stream[position + 1])
                    lsb = int(stream[position + 3])
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        if word != "wire":
                            module.ports[net_name(stream[position])] = (word, msb, lsb)
                    position += 1
                position += 1
            elif word == "assign":
                target, position = read_reference(stream, position + 1)
                source, position = read_reference(stream, position + 1)
                for bit_target, bit_source in zip(target, source):
                    module.assigns.setdefault(bit_source, []).append(bit_target)
                position += 1
            else:
                cell = net_name(word)
                name = net_name(stream[position + 1])
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1]
                    nets, position = read_reference(stream, position + 3)
                    position += 1
                    pins[pin] = nets
                position += 2
                module.instances[name] = (cell, pins)
        module.outputs = set(port_bits(module, "output"))
        position += 1
    for module in modules.values():
        module.instances = {name: (cell, expand(modules, cell, pins))
                            for name, (cell, pins) in module.instances.items()}
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, net in pins.items():
                if child:
                    output = child.ports.get(pin.split("[")[0], ("input",))[0] == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    module.drivers[net] = (name, pin)
                else:
                    module.loads.setdefault(net, []).append((name, pin))
    return modules


def expand(modules, cell, pins):
    """Pin bits of an instance; buses of cells that are not modules here are left out."""
    bits = {}
    for pin, nets in pins.items():
        child = modules.get(cell)
        if child and pin in child.ports and child.ports[pin][1] is not None:
            _, msb, lsb = child.ports[pin]
            step = -1 if msb >= lsb else 1
            for offset, net in enumerate(nets):
                bits[f"{pin}[{msb + offset * step}]"] = net
        elif len(nets) == 1:
            bits[pin] = nets[0]
    return bits


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.through = {}

    def sinks(self, module, net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for target in module.assigns.get(current, []):
                queue.append((target, inverted))
            if current in module.outputs and current.startswith(self.outputs):
                found.append(("port", current, inverted))
            for instance, pin in module.loads.get(current, []):
                cell, pins = module.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    queue.append((pins.get("X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    queue.append((pins.get("Y"), inverted ^ 1))
                elif cell in self.modules and self.leads_on(cell, pin):
                    found.append(("block", (instance, pin), inverted))
        return found

    def leads_on(self, cell, pin):
        child = self.modules[cell]
        if child.ports.get(pin.split("[")[0], ("output",))[0] != "input":
            return False
        if (cell, pin) not in self.through:
            self.through[(cell, pin)] = bool(self.sinks(child, pin))
        return self.through[(cell, pin)]

    def trace(self, module, port, where=""):
        """Follow a chain from an input port to an output port."""
        flops = []
        steps = []
        lockups = 0
        inverted = 0
        segments = []
        net = port
        last = f"{where}{port}"
        while True:
            found = self.sinks(module, net)
            if not found:
                raise ChainError(f"{where}{port}: the chain stops after {last} (net {net})")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                raise ChainError(f"{where}{port}: the chain branches after {last} to {names}")
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == "port":
                return {"port": port, "end": target, "length": len(flops), "lockups": lockups,
                        "inverted": inverted, "flops": flops, "segments": segments, "steps": steps}
            if kind == "block":
                instance, pin = target
                cell, pins = module.instances[instance]
                inner = self.trace(self.modules[cell], pin, f"{where}{instance}/")
                flops.extend(inner["flops"])
                steps.extend(inner["steps"])
                lockups += inner["lockups"]
                inverted ^= inner["inverted"]
                segments.append({"block": f"{where}{instance}", "in": pin, "out": inner["end"],
                                 "length": inner["length"]})
                net = pins[inner["end"]]
                last = f"{where}{instance}/{inner['end']}"
                continue
            cell, pins = module.instances[target]
            name = f"{where}{target}"
            if kind == "latch":
                lockups += 1
                steps.append(("latch", name, None))
                net = pins["Q"]
            else:
                if name in flops:
                    raise ChainError(f"{where}{port}: the chain loops back to {name}")
                flops.append(name)
                steps.append(("flop", name, self.clock_root(module, where, pins["CLK"])))
                if "Q" in pins:
                    net = pins["Q"]
                else:
                    net = pins["Q_N"]
                    inverted ^= 1
            last = name


    def clock_root(self, module, where, net):
        """Where a flop's clock starts: a port of its own module or a cell that is
        not a buffer. A block's flops therefore never share a root with the top's."""
        while True:
            sources = [source for source, targets in module.assigns.items() if net in targets]
            if sources:
                net = sources[0]
                continue
            if net not in module.drivers:
                return f"{where}{net}"
            driver, pin = module.drivers[net]
            cell, pins = module.instances[driver]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            else:
                return f"{where}{driver}"


def unguarded_crossings(chain):
    """Neighbouring flops on different clock roots with no lockup latch between them."""
    crossings = []
    previous = None
    latched = False
    for kind, name, root in chain["steps"]:
        if kind == "latch":
            latched = True
            continue
        if previous and previous[1] != root and not latched:
            crossings.append(f"{previous[0]} ({previous[1]}) -> {name} ({root})")
        previous = (name, root)
        latched = False
    return crossings


class ChainError(Exception):
    pass


def port_bits(module, direction):
    bits = []
    for name, (kind, msb, lsb) in module.ports.items():
        if kind != direction:
            continue
        if msb is None:
            bits.append(name)
        else:
            low, high = min(msb, lsb), max(msb, lsb)
            bits.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return bits


def all_flops(modules, module, where=""):
    flops = []
    for name, (cell, pins) in module.instances.items():
        if FLOP.match(cell):
            flops.append((f"{where}{name}", cell))
        elif cell in modules:
            flops.extend(all_flops(modules, modules[cell], f"{where}{name}/"))
    return flops


def trace_command(arguments):
    modules = parse(arguments.netlist)
    top = modules[arguments.top]
    tracer = Tracer(modules, arguments.scan_out.split("[")[0])
    chains = []
    errors = []
    for index in range(arguments.chains):
        try:
            chain = tracer.trace(top, arguments.scan_in % index)
        except ChainError as error:
            errors.append(str(error))
            continue
        if chain["end"] != arguments.scan_out % index:
            errors.append(f"{chain['port']} ends at {chain['end']}")
        for crossing in unguarded_crossings(chain):
            errors.append(f"{chain['port']} changes clock with no lockup latch: {crossing}")
        chains.append(chain)

    # every flop on exactly one chain
    chained = {flop for chain in chains for flop in chain["flops"]}
    every = all_flops(modules, top)
    plain = [name for name, cell in every if not SCAN_FLOP.match(cell)]
    missing = [name for name, cell in every if SCAN_FLOP.match(cell) and name not in chained]
    if plain:
        errors.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if missing and not errors:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    lengths = [chain["length"] for chain in chains]
    spread = None
    if lengths and len(lengths) == arguments.chains:
        spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
        if spread > arguments.balance:
            errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by "
                          f"{100 * spread:.2f}%, more than {100 * arguments.balance:g}%")

    for chain in chains:
        parts = " + ".join(f"{part['block']} {part['in']}->{part['out']} {part['length']}"
                           for part in chain["segments"])
        own = chain["length"] - sum(part["length"] for part in chain["segments"])
        detail = f" ({parts} + own {own})" if parts else ""
        roots = len({root for kind, name, root in chain["steps"] if kind == "flop"})
        print(f"chain {chain['port']} -> {chain['end']}: {chain['length']} flops on {roots} clock root{'' if roots == 1 else 's'}, "
              f"{chain['lockups']} lockup latches, {'inverted' if chain['inverted'] else 'true'}{detail}")
    print(f"{len(every)} flops, {len(chained)} on chains")
    if spread is not None:
        print(f"lengths {min(lengths)} to {max(lengths)}, the longest {100 * spread:.2f}% over the shortest")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"chains": chains, "flops": len(every), "errors": errors}, handle)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={arguments.chains}\n")
            for index, chain in enumerate(chains):
                handle.write(f"+length{index}={chain['length']}\n+invert{index}={chain['inverted']}\n")
    for error in errors:
        print(f"ERROR: {error}")
    return 1 if errors else 0


def break_command(arguments):
    """Cut one chain, shorten another by one flop and take the first lockup
    latch out of a third, in a copy of the netlist."""
    with open(arguments.trace) as handle:
        chains = json.load(handle)["chains"]
    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = parse([arguments.netlist])
    module = modules[arguments.top]
    edits = []

    # Cut: the flop in the middle of the chain takes a net that nothing drives
    cut = own_flops(chains[arguments.cut], module)
    edits.append((cut[len(cut) // 2], "SCD", "scan_cut_open"))

    # Skip: a flop takes the scan data of its predecessor's predecessor
    skip = own_flops(chains[arguments.skip], module)
    middle = len(skip) // 2
    previous = module.instances[skip[middle - 1]][1]
    edits.append((skip[middle], "SCD", previous["SCD"]))

    # Unlatch: the flop behind the latch takes the latch's input, and the
    # latch is left on an undriven net
    steps = chains[arguments.unlatch]["steps"]
    for position, (kind, name, root) in enumerate(steps[:-1]):
        follower = steps[position + 1][1]
        if kind == "latch" and name in module.instances and follower in module.instances:
            edits.append((follower, "SCD", module.instances[name][1]["D"]))
            edits.append((name, "D", "scan_cut_open"))
            break
    else:
        raise SystemExit(f"chain {arguments.unlatch} has no lockup latch of its own")

    for instance, pin, net in edits:
        text = set_pin(text, instance, pin, net)
        print(f"{instance}: {pin} now on {net}")
    header = re.search(rf"module {re.escape(arguments.top)} \(.*?\);\n", text, flags=re.S)
    text = text[:header.end()] + " wire scan_cut_open;\n" + text[header.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


def own_flops(chain, module):
    """Flops of a chain that sit in the module itself, not in a block below it."""
    flops = [flop for flop in chain["flops"] if flop in module.instances]
    if len(flops) < 4:
        raise SystemExit(f"chain {chain['port']} has too few flops of its own to break")
    return flops


def set_pin(text, instance, pin, net):
    escaped = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_$]", instance) else instance
    start = text.find(f" {escaped} (")
    if start < 0:
        raise SystemExit(f"no instance {instance}")
    end = text.find(";", start)
    body = text[start:end]
    reference = net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else f"\\{net} "
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^)]*)\)", lambda _: f".{pin}({reference})", body)
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace and measure every chain")
    trace.add_argument("--top", required=True)
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--scan-in", default="scan_in[%d]")
    trace.add_argument("--scan-out", default="scan_out[%d]")
    trace.add_argument("--balance", type=float, default=0.10)
    trace.add_argument("--json")
    trace.add_argument("--plusargs")
    trace.add_argument("netlist", nargs="+")

    broken = commands.add_parser("break", help="write a copy with three chains broken")
    broken.add_argument("--top", required=True)
    broken.add_argument("--trace", required=True)
    broken.add_argument("--cut", type=int, default=1)
    broken.add_argument("--skip", type=int, default=2)
    broken.add_argument("--unlatch", type=int, default=0)
    broken.add_argument("--output", required=True)
    broken.add_argument("netlist")

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace_command(arguments)
    return break_command(arguments)


if __name__ == "__main__":
    sys.exit(main())

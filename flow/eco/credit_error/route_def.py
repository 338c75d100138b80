#!/usr/bin/env python3
# DEF text work of the held-wire route. It reads the DEF 5.8 that the router
# writes: COMPONENTS with + SOURCE and one of + PLACED, + FIXED or + COVER;
# PINS, SPECIALNETS and BLOCKAGES as whole statements; NETS with pins,
# + USE, + NONDEFAULTRULE and + ROUTED wiring made of points (with *),
# vias, RECT patches and TAPER. Any other construct in a component or net
# (wire extensions, MASK, STYLE, VIRTUAL, SHIELD, FIXED or COVER wiring,
# PROPERTY, SUBNET, ...) stops it with the statement's name.

import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS")


class DefError(Exception):
    pass


def fail(message):
    raise DefError(message)


# Reading

class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.statements = {section: collections.OrderedDict() for section in SECTIONS}
        self.spans = {section: {} for section in SECTIONS}
        self.via_layers = {}
        section = None
        start = None
        for number, line in enumerate(self.lines):
            text = line.strip()
            words = text.split()
            if section is None:
                if words and words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if start is not None:
                    fail(f"{path}: statement open at END {section}")
                section = None
                continue
            if start is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    fail(f"{path}:{number + 1}: expected a statement in {section}")
                start = number
            if text.endswith(";"):
                body = "\n".join(self.lines[start:number + 1])
                name = body.split()[1]
                if section == "BLOCKAGES":
                    name = f"{len(self.statements[section])}"
                if name in self.statements[section]:
                    fail(f"{path}: {section} holds {name} twice")
                self.statements[section][name] = body
                self.spans[section][name] = (start, number + 1)
                start = None
        for name, body in self.statements["VIAS"].items():
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if match:
                self.via_layers[name] = match.groups()
        self.nets = {name: parse_net(name, body) for name, body in self.statements["NETS"].items()}

    def component(self, name):
        return parse_component(name, self.statements["COMPONENTS"][name])


def tokens(body):
    # DEF names may hold brackets escaped with a backslash, never spaces
    return body.replace(";", " ; ").split()


def parse_component(name, body):
    words = tokens(body)
    master = words[2]
    place = None
    index = 3
    while words[index] != ";":
        if words[index] != "+":
            fail(f"component {name}: unexpected {words[index]}")
        key = words[index + 1]
        if key == "SOURCE":
            index += 3
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                fail(f"component {name}: malformed {key}")
            place = (key, int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        else:
            fail(f"component {name}: + {key} is not handled")
    return (master, place)


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = set()
        self.header = []
        self.elements = []


def parse_net(name, body):
    net = Net(name)
    words = tokens(body)
    index = 2
    while words[index] != ";":
        word = words[index]
        if word == "(":
            if words[index + 3] != ")":
                fail(f"net {name}: pin entry with more than a component and a pin")
            net.pins.add(f"{words[index + 1]}/{words[index + 2]}")
            index += 4
        elif word == "+":
            key = words[index + 1]
            if key in ("USE", "NONDEFAULTRULE"):
                net.header.append(f"{key} {words[index + 2]}")
                index += 3
            elif key == "ROUTED":
                index = parse_wiring(net, words, index + 2)
            else:
                fail(f"net {name}: + {key} is not handled")
        else:
            fail(f"net {name}: unexpected {word}")
    return net


def parse_wiring(net, words, index):
    element = []
    while True:
        word = words[index]
        if word in (";", "+", "NEW"):
            if not element:
                fail(f"net {net.name}: empty wiring element")
            net.elements.append(element)
            if word != "NEW":
                return index
            element = []
            index += 1
            continue
        if word in ("MASK", "STYLE", "VIRTUAL", "TAPERRULE"):
            fail(f"net {net.name}: {word} in wiring is not handled")
        if word == "(":
            close = words.index(")", index)
            if close - index != 3:
                fail(f"net {net.name}: wire extension or malformed point")
            element.extend(words[index:close + 1])
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"net {net.name}: malformed RECT")
            element.extend(words[index:index + 7])
            index += 7
        else:
            element.append(word)
            index += 1


def element_text(element):
    return " ".join(element)


class Layers:
    """Layer order and via layers from the technology LEF and the DEF's VIAS."""

    def __init__(self, lef_path):
        self.order = []
        self.via_layers = {}
        via = None
        for line in open(lef_path):
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if via is None:
                if key == "LAYER" and len(words) == 2 and words[1] not in self.order:
                    self.order.append(words[1])
                elif key == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.via_layers[via] = []
            elif key == "END" and len(words) == 2 and words[1] == via:
                via = None
            elif key == "LAYER":
                self.via_layers[via].append(words[1])

    def add_def_vias(self, design):
        for name, layers in design.via_layers.items():
            self.via_layers[name] = list(layers)

    def rank(self, layer):
        if layer not in self.order:
            fail(f"layer {layer} is not in the technology LEF")
        return self.order.index(layer)

    def via(self, name):
        if name not in self.via_layers:
            fail(f"via {name} is in neither the technology LEF nor the DEF")
        return self.via_layers[name]


def shapes(element, layers):
    """Wires, vias and patches of one wiring element, with * resolved."""
    layer = element[0]
    index = 1
    taper = False
    if element[index] == "TAPER":
        taper = True
        index += 1
    result = []
    x = y = None
    while index < len(element):
        word = element[index]
        if word == "(":
            new_x = x if element[index + 1] == "*" else int(element[index + 1])
            new_y = y if element[index + 2] == "*" else int(element[index + 2])
            if new_x is None or new_y is None:
                fail(f"* before a first point in {element_text(element)}")
            if x is not None:
                if new_x != x and new_y != y:
                    fail(f"diagonal wire in {element_text(element)}")
                ends = sorted([(x, y), (new_x, new_y)])
                result.append(("wire", layer, taper) + ends[0] + ends[1])
            x, y = new_x, new_y
            index += 4
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in element[index + 2:index + 6])
            result.append(("rect", layer, taper, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 7
        else:
            via_layers = layers.via(word)
            result.append(("via", word, x, y))
            if layer not in via_layers:
                fail(f"via {word} does not reach {layer} in {element_text(element)}")
            layer = via_layers[-1] if via_layers[0] == layer else via_layers[0]
            index += 1
    if len(result) == 0:
        result.append(("wire", layer, taper, x, y, x, y))
    return result


def net_shapes(net, layers):
    counter = collections.Counter()
    for element in net.elements:
        counter.update(shapes(element, layers))
    return counter


def shape_layers(shape, layers):
    return layers.via(shape[1]) if shape[0] == "via" else [shape[1]]


def covered(old, new):
    """Shapes of old that new does not hold, where a wire may be split into
    collinear pieces."""
    runs = collections.defaultdict(list)
    for shape in new:
        if shape[0] == "wire":
            kind, layer, taper, x1, y1, x2, y2 = shape
            if x1 == x2:
                runs[(layer, taper, "x", x1)].append((y1, y2))
            if y1 == y2:
                runs[(layer, taper, "y", y1)].append((x1, x2))
    missing = []
    for shape in old:
        if shape in new:
            continue
        if shape[0] != "wire":
            missing.append(shape)
            continue
        kind, layer, taper, x1, y1, x2, y2 = shape
        if x1 == x2:
            key, low, high = (layer, taper, "x", x1), y1, y2
        else:
            key, low, high = (layer, taper, "y", y1), x1, x2
        reach = low
        for start, end in sorted(runs.get(key, [])):
            if start <= reach:
                reach = max(reach, end)
        if reach < high:
            missing.append(shape)
    return missing


def read_list(path):
    return [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]


def read_touched(path):
    """Touched nets and the patch's kind of each: one line a pin change, with
    the net, its kind (new, changed or branch), added or removed, the cell
    and the pin, tab separated."""
    kinds = collections.OrderedDict()
    for line in read_list(path):
        columns = line.split("\t")
        if len(columns) < 5 or columns[1] not in ("new", "changed", "branch") \
                or columns[2] not in ("added", "removed"):
            fail(f"{path}: malformed line {line!r}")
        if kinds.setdefault(columns[0], columns[1]) != columns[1]:
            fail(f"{path}: {columns[0]} has two kinds")
    return kinds


# plan: what each touched net gets in the scratch session

def command_plan(arguments):
    release = Def(arguments.release)
    patched = Def(arguments.patched)
    layers = Layers(arguments.tech_lef)
    layers.add_def_vias(release)
    layers.add_def_vias(patched)
    kinds = read_touched(arguments.touched)
    touched = list(kinds)
    problems = []

    changed = set()
    for name in set(release.nets) | set(patched.nets):
        old = release.nets.get(name)
        new = patched.nets.get(name)
        if old is None or new is None or old.pins != new.pins:
            changed.add(name)
    for name in sorted(changed - set(touched)):
        problems.append(f"{name}: pins changed, but the net is not in the touched list")
    for name in sorted(set(touched) - changed):
        problems.append(f"{name}: in the touched list, but its pins did not change")

    for name in sorted(set(release.nets) & set(patched.nets)):
        if name in changed:
            continue
        if release.nets[name].elements != patched.nets[name].elements:
            problems.append(f"{name}: the patched DEF moved the wiring of a held net")
    if set(release.statements["COMPONENTS"]) != set(patched.statements["COMPONENTS"]):
        problems.append("the patched DEF adds or removes components")
    else:
        for name in release.statements["COMPONENTS"]:
            if release.component(name) != patched.component(name):
                problems.append(f"{name}: the patched DEF moves or resizes the component")

    # The route keeps to the ECO's layers, so a touched net whose old wiring
    # reaches above them would lose or move upper metal.
    top = layers.rank(arguments.top_layer)
    for name in touched:
        if name in release.nets:
            for shape in net_shapes(release.nets[name], layers):
                if max(layers.rank(layer) for layer in shape_layers(shape, layers)) > top:
                    problems.append(f"{name}: its old wiring reaches above {arguments.top_layer} ({shape})")
                    break

    rows = []
    for name in touched:
        if name not in patched.nets:
            rows.append((name, "removed"))
        elif name not in release.nets:
            rows.append((name, "new"))
        elif release.nets[name].pins < patched.nets[name].pins and release.nets[name].elements:
            if release.nets[name].elements != patched.nets[name].elements:
                problems.append(f"{name}: gains a load, but the patched DEF lost its old wiring")
            rows.append((name, "branch"))
        else:
            rows.append((name, "anew"))
        expected = {"new": "new", "anew": "changed", "branch": "branch"}.get(rows[-1][1])
        if expected != kinds[name]:
            problems.append(f"{name}: the patch calls it {kinds[name]}, its pins make it {expected}")

    for problem in problems:
        print(f"plan: {problem}")
    if problems:
        fail(f"{len(problems)} problems between the patched DEF and the touched list")
    with open(arguments.output, "w") as handle:
        handle.write("# net\troute\n")
        for name, kind in rows:
            handle.write(f"{name}\t{kind}\n")
    counts = collections.Counter(kind for name, kind in rows)
    print(f"plan: {len(rows)} touched nets: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))


# splice: the scratch session's wiring of the touched nets into the patched DEF

def boxes(shape, layers):
    """Layer and box of each metal that a shape covers, wires as their
    centre lines and vias as a point on both metals."""
    if shape[0] == "via":
        cut_layers = layers.via(shape[1])
        return [(layer, shape[2], shape[3], shape[2], shape[3]) for layer in (cut_layers[0], cut_layers[-1])]
    kind, layer, taper, x1, y1, x2, y2 = shape
    return [(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]


def touching(first, second, margin=0):
    return any(a[0] == b[0] and a[1] - margin <= b[3] and b[1] - margin <= a[3]
               and a[2] - margin <= b[4] and b[2] - margin <= a[4]
               for a in first for b in second)


def read_new_pins(path):
    """Places of the pins that joined each touched net, from the patch's
    table of touched pins."""
    pins = collections.defaultdict(list)
    for line in read_list(path):
        name, kind, instance, pin, direction, cell, x, y, added = line.split("\t")
        if added == "1":
            pins[name].append((f"{instance}/{pin}", int(x), int(y)))
    return pins


def branch_paths(name, old, routed, new_pins, layers, reach):
    """The router's elements that join each new pin to the old wiring, along
    the fewest elements, or None where a pin cannot be told. A route that
    also runs a second way along the old wiring would close a loop with it."""
    element_boxes = [[box for shape in shapes(element, layers) for box in boxes(shape, layers)]
                     for element in routed]
    joined = [box for element in old for shape in shapes(element, layers) for box in boxes(shape, layers)]
    neighbours = [[other for other in range(len(routed))
                   if other != index and touching(element_boxes[index], element_boxes[other])]
                  for index in range(len(routed))]
    kept = []
    for pin, x, y in new_pins:
        near = [(min(abs(box[1] - x) + abs(box[2] - y) for box in element_boxes[index] if box[0] == "Metal1"), index)
                for index in range(len(routed)) if any(box[0] == "Metal1" for box in element_boxes[index])]
        near = [item for item in near if item[0] <= reach]
        if not near:
            print(f"splice: {name}: no element of the router's route reaches {pin}")
            return None
        start = min(near)[1]
        previous = {start: None}
        queue = collections.deque([start])
        end = None
        while queue:
            index = queue.popleft()
            if touching(element_boxes[index], joined):
                end = index
                break
            for other in neighbours[index]:
                if other not in previous:
                    previous[other] = index
                    queue.append(other)
        if end is None:
            print(f"splice: {name}: the router's route does not join {pin} to the old wiring")
            return None
        index = end
        while index is not None:
            if index not in kept:
                kept.append(index)
                joined.extend(element_boxes[index])
            index = previous[index]

    # minimum-area patches of the router beside the paths' vias and wires,
    # which metal of half a wire's width or a via's enclosure reaches
    path_boxes = [box for index in kept for box in element_boxes[index]]
    for index, element in enumerate(routed):
        if index not in kept and all(shape[0] == "rect" for shape in shapes(element, layers)) \
                and touching(element_boxes[index], path_boxes, margin=200):
            kept.append(index)
    return [routed[index] for index in sorted(kept)]


def net_statement(name, body, elements):
    match = re.search(r"\s\+ ROUTED\s", body)
    header = (body[:match.start()] if match else body.rstrip().rstrip(";")).rstrip()
    if not elements:
        return header + " ;"
    wiring = "\n      NEW ".join(element_text(element) for element in elements)
    return f"{header}\n      + ROUTED {wiring} ;"


def command_splice(arguments):
    patched = Def(arguments.patched)
    scratch = Def(arguments.scratch)
    layers = Layers(arguments.tech_lef)
    layers.add_def_vias(patched)
    layers.add_def_vias(scratch)
    plan = [line.split("\t") for line in read_list(arguments.plan)]
    new_pins = read_new_pins(arguments.places)
    if set(scratch.statements["VIAS"]) - set(patched.statements["VIAS"]):
        fail("the scratch session made vias that the patched DEF does not define")

    replaced = {}
    for name, kind in plan:
        if kind == "removed":
            continue
        routed = scratch.nets.get(name)
        if routed is None:
            fail(f"{name}: not in the scratch DEF")
        pins = len(patched.nets[name].pins)
        if pins > 1 and not routed.elements:
            fail(f"{name}: the scratch session left it unrouted")
        if kind == "branch":
            old = patched.nets[name].elements
            old_shapes = net_shapes(patched.nets[name], layers)
            branch = [element for element in routed.elements
                      if covered(collections.Counter(shapes(element, layers)), old_shapes)]
            elements = old + branch
            moved = covered(old_shapes, net_shapes(routed, layers))
            if moved:
                # The router dropped or moved some old shapes, a minimum-area
                # patch once its branch lengthened the wire at the via, or a
                # stretch near a pin that it reached another way. The old
                # wiring stays as it was, and of the router's route only the
                # elements that join each new pin to it are laid over it, so
                # that no second way closes a loop. The final design rule
                # check judges the pair.
                paths = branch_paths(name, old, [element for element in routed.elements
                                                 if covered(collections.Counter(shapes(element, layers)), old_shapes)],
                                     new_pins.get(name, []), layers, arguments.pin_reach)
                if paths is not None:
                    branch = paths
                    elements = old + branch
                print(f"splice: {name}: the router moved {len(moved)} old shapes, kept with "
                      f"{'the paths to its new pins' if paths is not None else 'its own route'}: "
                      f"{len(old)} old elements, {len(branch)} new")
            else:
                print(f"splice: {name}: {len(old)} old elements kept, {len(branch)} new")
        else:
            elements = routed.elements
            print(f"splice: {name}: {len(elements)} new elements")
        replaced[name] = net_statement(name, patched.statements["NETS"][name], elements)

    spans = {patched.spans["NETS"][name][0]: (name, patched.spans["NETS"][name][1]) for name in replaced}
    with open(arguments.output, "w") as handle:
        number = 0
        while number < len(patched.lines):
            if number in spans:
                name, end = spans[number]
                handle.write(replaced[name] + "\n")
                number = end
                continue
            handle.write(patched.lines[number] + ("\n" if number < len(patched.lines) - 1 else ""))
            number += 1
    print(f"splice: {len(replaced)} nets spliced into {arguments.output}")


# check: the final DEF against the release's

def command_check(arguments):
    release = Def(arguments.release)
    final = Def(arguments.final)
    layers = Layers(arguments.tech_lef)
    layers.add_def_vias(release)
    layers.add_def_vias(final)
    touched = set(read_touched(arguments.touched))
    top = layers.rank(arguments.top_layer)
    results = []

    def result(check, problems, summary):
        results.append((check, problems))
        print(f"{check}: {'PASS' if not problems else 'FAIL'} ({summary})")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    and {len(problems) - 20} more")

    # components
    problems = []
    names = set(release.statements["COMPONENTS"]) | set(final.statements["COMPONENTS"])
    for name in sorted(names):
        if name not in final.statements["COMPONENTS"]:
            problems.append(f"{name}: removed")
        elif name not in release.statements["COMPONENTS"]:
            problems.append(f"{name}: added")
        elif release.component(name) != final.component(name):
            problems.append(f"{name}: {release.component(name)} became {final.component(name)}")
    result("components", problems, f"{len(names)} components, name, master, place and orientation")

    # wiring of every net
    release_shapes = {name: net_shapes(net, layers) for name, net in release.nets.items()}
    final_shapes = {name: net_shapes(net, layers) for name, net in final.nets.items()}
    rerouted = sorted(name for name in set(release_shapes) | set(final_shapes)
                      if release_shapes.get(name) != final_shapes.get(name))

    problems = []
    held = sorted((set(release.nets) & set(final.nets)) - touched)
    for name in held:
        if release_shapes[name] != final_shapes[name]:
            lost = release_shapes[name] - final_shapes[name]
            gained = final_shapes[name] - release_shapes[name]
            problems.append(f"{name}: {sum(lost.values())} shapes lost, {sum(gained.values())} gained, "
                            f"first lost {next(iter(lost), None)}")
        elif release.nets[name].pins != final.nets[name].pins or release.nets[name].header != final.nets[name].header:
            problems.append(f"{name}: pins or properties changed")
    for name in sorted(set(release.nets) ^ set(final.nets)):
        if name not in touched:
            problems.append(f"{name}: only in the {'release' if name in release.nets else 'final'} DEF")
    result("held nets", problems, f"{len(held)} nets, wires and vias")

    problems = []
    branches = 0
    for name in sorted(touched & set(release.nets) & set(final.nets)):
        if release.nets[name].pins < final.nets[name].pins and release.nets[name].elements:
            branches += 1
            for shape in covered(release_shapes[name], final_shapes[name]):
                problems.append(f"{name}: old shape {shape} is gone")
    result("loads gained", problems, f"{branches} nets keep their old wires and vias")

    # layers above the top routing layer of the ECO
    problems = []
    for section in ("SPECIALNETS", "PINS"):
        if [normal(body) for body in release.statements[section].values()] != \
                [normal(body) for body in final.statements[section].values()]:
            problems.append(f"{section} differ")
    upper = collections.Counter()
    for name, counter in release_shapes.items():
        for shape, count in counter.items():
            if max(layers.rank(layer) for layer in shape_layers(shape, layers)) > top:
                upper[(name, shape)] += count
    for name, counter in final_shapes.items():
        for shape, count in counter.items():
            if max(layers.rank(layer) for layer in shape_layers(shape, layers)) > top:
                upper[(name, shape)] -= count
    for (name, shape), count in sorted(upper.items()):
        if count:
            problems.append(f"{name}: {shape} {'lost' if count > 0 else 'added'}")
    result(f"above {arguments.top_layer}", problems, "signal wires and vias, supply nets and pins")

    problems = []
    for name in rerouted:
        for shape in final_shapes.get(name, collections.Counter()) - release_shapes.get(name, collections.Counter()):
            if max(layers.rank(layer) for layer in shape_layers(shape, layers)) > top:
                problems.append(f"{name}: new {shape}")
    result("new wiring layers", problems, f"new wires and vias on {arguments.top_layer} and below")

    problems = [f"{name}: rerouted, not touched" for name in rerouted if name not in touched]
    problems += [f"{name}: touched, not rerouted" for name in sorted(touched - set(rerouted))]
    result("rerouted nets", problems, f"{len(rerouted)} rerouted, {len(touched)} touched")

    with open(arguments.rerouted, "w") as handle:
        handle.write(f"# {len(rerouted)} rerouted nets\n")
        for name in rerouted:
            handle.write(name + "\n")
    failed = [check for check, problems in results if problems]
    print(f"route checks: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}; {len(rerouted)} rerouted nets")
    return 1 if failed else 0


def normal(body):
    return " ".join(body.split())


# damage: broken copies for the negative runs of the checks

def command_damage(arguments):
    design = Def(arguments.input)
    release = Def(arguments.release)
    kinds = read_touched(arguments.touched)
    touched = [name for name in kinds if name in design.nets]
    held = [name for name in design.nets if name not in kinds]
    lines = list(design.lines)

    def rewrite(section, name, old, new):
        start, end = design.spans[section][name]
        body = "\n".join(lines[start:end])
        if old not in body:
            fail(f"{name}: {old} not found")
        lines[start:end] = [body.replace(old, new, 1)] + [""] * (end - start - 1)

    def straight(element, layer):
        return element[0] == layer and len(element) == 9 and "*" in element[6:8]

    def wire_of(names, layer, old_only=False):
        for name in names:
            for element in design.nets[name].elements:
                if straight(element, layer) and (not old_only or element in release.nets[name].elements):
                    return name, element
        fail(f"no straight {layer} wire to damage")

    def moved(element):
        shifted = list(element)
        shifted[2] = str(int(element[2]) + 480)
        return shifted

    fault = arguments.fault
    if fault == "held-wire":
        name, element = wire_of(held, "Metal2")
        rewrite("NETS", name, element_text(element), element_text(moved(element)))
        print(f"damage: held net {name}: {element_text(element)} moved one track east")
    elif fault == "branch-wire":
        branches = [name for name in touched if kinds[name] == "branch"]
        for layer in ("Metal2", "Metal4"):
            try:
                name, element = wire_of(branches, layer, old_only=True)
                break
            except DefError:
                continue
        else:
            fail("no old wire of a net that gains a load")
        rewrite("NETS", name, element_text(element), element_text(moved(element)))
        print(f"damage: {name}: old wire {element_text(element)} moved one track east")
    elif fault == "component":
        name = next(name for name in design.statements["COMPONENTS"] if "FILLER" not in name)
        match = re.search(r"\( (\d+) (\d+) \)", design.statements["COMPONENTS"][name])
        rewrite("COMPONENTS", name, match.group(0), f"( {int(match.group(1)) + 480} {match.group(2)} )")
        print(f"damage: component {name} moved one site east")
    elif fault == "upper-layer":
        name, element = wire_of(touched, "Metal4")
        text = element_text(element)
        jumper = f"TopMetal1 ( {element[2]} {element[3]} ) ( * {int(element[3]) + 20000} )"
        rewrite("NETS", name, text, f"{text}\n      NEW {jumper}")
        print(f"damage: {name}: TopMetal1 wire added")
    elif fault == "short":
        name, element = wire_of(touched, "Metal3")
        x, y = int(element[2]), int(element[3])
        best = None
        for other in held:
            for item in design.nets[other].elements:
                if straight(item, "Metal3"):
                    distance = abs(int(item[2]) - x) + abs(int(item[3]) - y)
                    if best is None or distance < best[0]:
                        best = (distance, other, item)
        distance, other, item = best
        text = element_text(element)
        rewrite("NETS", name, text, f"{text}\n      NEW {element_text(item)}")
        print(f"damage: {name}: a copy of held net {other}'s wire {element_text(item)} added")
    elif fault == "antenna":
        name, element = wire_of(touched, "Metal2")
        x, y = int(element[2]), int(element[3])
        end = y + 1500000 if y < 400000 else y - 1500000
        text = element_text(element)
        rewrite("NETS", name, text, f"{text}\n      NEW Metal2 ( {x} {y} ) ( * {end} )")
        print(f"damage: {name}: 1500 um of Metal2 added at ( {x} {y} )")
    else:
        fail(f"unknown fault {fault}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="DEF text work of the held-wire ECO route")
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--release", required=True)
    plan.add_argument("--patched", required=True)
    plan.add_argument("--touched", required=True)
    plan.add_argument("--tech-lef", required=True)
    plan.add_argument("--top-layer", required=True)
    plan.add_argument("--output", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--scratch", required=True)
    splice.add_argument("--plan", required=True)
    splice.add_argument("--tech-lef", required=True)
    splice.add_argument("--places", required=True)
    splice.add_argument("--pin-reach", type=int, default=2000)
    splice.add_argument("--output", required=True)
    check = commands.add_parser("check")
    check.add_argument("--release", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--touched", required=True)
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--top-layer", required=True)
    check.add_argument("--rerouted", required=True)
    damage = commands.add_parser("damage")
    damage.add_argument("--input", required=True)
    damage.add_argument("--release", required=True)
    damage.add_argument("--touched", required=True)
    damage.add_argument("--fault", required=True)
    damage.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        status = {"plan": command_plan, "splice": command_splice,
                  "check": command_check, "damage": command_damage}[arguments.command](arguments)
    except DefError as error:
        print(f"route_def {arguments.command}: {error}", file=sys.stderr)
        return 2
    return status or 0


if __name__ == "__main__":
    sys.exit(main())

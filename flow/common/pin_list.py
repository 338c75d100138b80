#!/usr/bin/env python3
"""Pin list of a macro: taken from its LEF, and held against a layout."""

import argparse
import re
import subprocess
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Every length is kept in thousandths of a micron, the database unit of the
# kit, so that shapes compare exactly.
GRID = 1000
EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")


class PinListError(Exception):
    pass


def grid_units(text, scale=1):
    """Length in microns (scale 1) or in database units of 1/scale um."""
    try:
        value = Decimal(text) * GRID / scale
    except InvalidOperation:
        raise PinListError(f"'{text}' is not a number")
    if value != value.to_integral_value():
        raise PinListError(f"{text} is off the {1 / GRID} um grid")
    return int(value)


def microns(value):
    text = f"{Decimal(value) / GRID:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Macro:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        # name -> {"direction", "use", "shapes": [(layer, (x0, y0, x1, y1))]}
        self.pins = {}

    def add_shape(self, name, direction, use, layer, rect):
        pin = self.pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        if (pin["direction"], pin["use"]) != (direction, use):
            raise PinListError(f"pin {name} is listed with two directions or uses")
        pin["shapes"].append((layer, rect))

    def edge(self, rect):
        x0, y0, x1, y1 = rect
        if x0 == 0:
            return "west"
        if x1 == self.width:
            return "east"
        if y0 == 0:
            return "south"
        if y1 == self.height:
            return "north"
        return "inside"

    def edge_order(self):
        """Pin names along each edge, west and east from south to north,
        north and south from west to east."""
        order = {edge: [] for edge in EDGES}
        for name, pin in self.pins.items():
            for layer, rect in pin["shapes"]:
                edge = self.edge(rect)
                if edge == "inside":
                    continue
                along = rect[1] + rect[3] if edge in ("west", "east") else rect[0] + rect[2]
                order[edge].append((along, layer, name))
        return {edge: [name for _, _, name in sorted(entries)] for edge, entries in order.items()}


# LEF

def lef_tokens(text):
    for line in text.splitlines():
        yield from line.split("#", 1)[0].split()


def skip_statement(tokens):
    for token in tokens:
        if token == ";":
            return
    raise PinListError("LEF ends inside a statement")


def statement(tokens):
    words = []
    for token in tokens:
        if token == ";":
            return words
        words.append(token)
    raise PinListError("LEF ends inside a statement")


def read_lef(text, macro_name=None):
    tokens = iter(lef_tokens(text))
    macros = []
    for token in tokens:
        if token == "UNITS":
            for word in tokens:
                if word == "END":
                    next(tokens)
                    break
                skip_statement(tokens)
        elif token == "MACRO":
            macros.append(read_macro(next(tokens), tokens))
        elif token in ("END", "LIBRARY"):
            continue
        elif token in ("SITE", "LAYER", "VIA", "VIARULE", "PROPERTYDEFINITIONS", "SPACING",
                       "NONDEFAULTRULE"):
            raise PinListError(f"LEF holds a {token} section; give a macro view without technology")
        else:
            skip_statement(tokens)
    if macro_name is not None:
        macros = [macro for macro in macros if macro.name == macro_name]
    if len(macros) != 1:
        raise PinListError(f"LEF holds {len(macros)} macros where one is wanted")
    return macros[0]


def read_macro(name, tokens):
    size = None
    pending = []
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise PinListError(f"macro {name} ends out of place")
            break
        if token == "SIZE":
            words = statement(tokens)
            if len(words) != 3 or words[1] != "BY":
                raise PinListError(f"macro {name} has a SIZE that cannot be read")
            size = (grid_units(words[0]), grid_units(words[2]))
        elif token == "ORIGIN":
            words = statement(tokens)
            if any(grid_units(word) != 0 for word in words):
                raise PinListError(f"macro {name} has its origin at {' '.join(words)}, not 0 0")
        elif token == "PIN":
            pending.append(read_pin(next(tokens), tokens))
        elif token == "OBS":
            for word in tokens:
                if word == "END":
                    break
                skip_statement(tokens)
        else:
            skip_statement(tokens)
    if size is None:
        raise PinListError(f"macro {name} has no SIZE")
    macro = Macro(name, *size)
    for pin_name, direction, use, shapes in pending:
        if not shapes:
            raise PinListError(f"pin {pin_name} has no shape")
        for layer, rect in shapes:
            macro.add_shape(pin_name, direction, use, layer, rect)
    return macro


def read_pin(name, tokens):
    direction = "INPUT"
    use = "SIGNAL"
    shapes = []
    for token in tokens:
        if token == "END":
            if next(tokens) != name:
                raise PinListError(f"pin {name} ends out of place")
            break
        if token == "DIRECTION":
            direction = statement(tokens)[0]
        elif token == "USE":
            use = statement(tokens)[0]
        elif token == "PORT":
            layer = None
            for word in tokens:
                if word == "END":
                    break
                words = statement(tokens)
                if word == "LAYER":
                    layer = words[0]
                elif word == "RECT":
                    if words[0] == "MASK":
                        words = words[2:]
                    if layer is None or len(words) != 4:
                        raise PinListError(f"pin {name} has a RECT that cannot be read")
                    x0, y0, x1, y1 = (grid_units(word) for word in words)
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif word in ("POLYGON", "PATH", "VIA"):
                    raise PinListError(f"pin {name} has a {word} shape, which the list cannot hold")
        else:
            skip_statement(tokens)
    return unescape(name), direction, use, shapes


# DEF

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise PinListError(f"{path} has no UNITS DISTANCE line")
    scale = int(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not design or not die:
        raise PinListError(f"{path} has no DESIGN or DIEAREA line")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) != 2:
        raise PinListError(f"{path} has a die that is not one rectangle")
    (x0, y0), (x1, y1) = [(grid_units(x, scale), grid_units(y, scale)) for x, y in points]
    if (x0, y0) != (0, 0):
        raise PinListError(f"{path} has its die at {microns(x0)} {microns(y0)}, not 0 0")
    macro = Macro(design.group(1), x1, y1)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise PinListError(f"{path} has no PINS section")
    tokens = section.group(1).split()
    position = 0
    while position < len(tokens):
        if tokens[position] != "-":
            raise PinListError(f"{path}: pin entry starts with '{tokens[position]}'")
        end = tokens.index(";", position)
        read_def_pin(macro, tokens[position + 1:end], scale, path)
        position = end + 1
    return macro


def read_def_pin(macro, words, scale, path):
    name = re.sub(r"\.extra\d+$", "", unescape(words[0]))
    direction = "INPUT"
    use = "SIGNAL"
    ports = [{"rects": [], "place": None}]
    index = 1

    def take(count):
        nonlocal index
        taken = words[index:index + count]
        if len(taken) != count:
            raise PinListError(f"{path}: pin {name} ends early")
        index += count
        return taken

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise PinListError(f"{path}: pin {name} has a point that cannot be read")
        return grid_units(x, scale), grid_units(y, scale)

    while index < len(words):
        plus, keyword = take(2)
        if plus != "+":
            raise PinListError(f"{path}: pin {name} has '{plus}' where '+' is expected")
        if keyword in ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            direction = take(1)[0]
        elif keyword == "USE":
            use = take(1)[0]
        elif keyword == "PORT":
            if ports[-1]["rects"] or ports[-1]["place"]:
                ports.append({"rects": [], "place": None})
        elif keyword == "LAYER":
            layer = take(1)[0]
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            ports[-1]["rects"].append((layer, point() + point()))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            ports[-1]["place"] = point() + tuple(take(1))
        elif keyword.startswith("ANTENNA"):
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise PinListError(f"{path}: pin {name} has a '{keyword}' part, which the check cannot read")
    for port in ports:
        if port["place"] is None:
            raise PinListError(f"{path}: pin {name} is not placed")
        x, y, orientation = port["place"]
        if orientation != "N":
            raise PinListError(f"{path}: pin {name} is placed in orientation {orientation}, not N")
        for layer, (x0, y0, x1, y1) in port["rects"]:
            rect = (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
            macro.add_shape(name, direction, use, layer, rect)


# List

def write_list(macro, path, source, command):
    lines = [
        f"# Pin list of {macro.name}, generated by flow/common/pin_list.py; do not edit.",
        f"# Command: {command}",
        f"# Source: {source}",
        "# Lengths in um, in the macro's coordinates. The supply shapes are made by the",
        "# power grid and only checked; the pin step places the signal pins.",
        "# PIN name direction use layer x_low y_low x_high y_high",
        f"MACRO\t{macro.name}",
        f"SIZE\t{microns(macro.width)}\t{microns(macro.height)}",
    ]
    entries = []
    for name, pin in macro.pins.items():
        for layer, rect in pin["shapes"]:
            edge = macro.edge(rect)
            rank = EDGES.index(edge) if edge in EDGES else len(EDGES)
            along = rect[1] + rect[3] if edge in ("west", "east") else rect[0] + rect[2]
            entries.append((pin["use"] in SUPPLY_USES, rank, along, name, layer, rect, pin))
    for _, _, _, name, layer, rect, pin in sorted(entries):
        fields = ["PIN", name, pin["direction"], pin["use"], layer] + [microns(value) for value in rect]
        lines.append("\t".join(fields))
    Path(path).write_text("\n".join(lines) + "\n")
    return len(entries)


def read_list(path):
    macro_name = None
    macro = None
    shapes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "MACRO" and len(fields) == 2:
            macro_name = fields[1]
        elif fields[0] == "SIZE" and len(fields) == 3 and macro_name:
            macro = Macro(macro_name, grid_units(fields[1]), grid_units(fields[2]))
        elif fields[0] == "PIN" and len(fields) == 9:
            shapes.append(fields[1:5] + [tuple(grid_units(value) for value in fields[5:])])
        else:
            raise PinListError(f"{path} line {number} cannot be read: {line}")
    if macro is None:
        raise PinListError(f"{path} has no MACRO and SIZE lines")
    for name, direction, use, layer, rect in shapes:
        macro.add_shape(name, direction, use, layer, rect)
    return macro


# Comparison

def describe(pin):
    if pin is None:
        return "none"
    shapes = ", ".join(f"{layer} ({' '.join(microns(value) for value in rect)})"
                       for layer, rect in sorted(pin["shapes"]))
    return f"{pin['direction']} {pin['use']} {shapes}"


def compare(listed, layout, label):
    """Print every difference between the list and the layout; return their count."""
    differences = 0

    def report(text):
        nonlocal differences
        differences += 1
        print(f"pins: DIFF {text}")

    if (listed.width, listed.height) != (layout.width, layout.height):
        report(f"outline: listed {microns(listed.width)} x {microns(listed.height)} um, "
               f"{label} {microns(layout.width)} x {microns(layout.height)} um")
    if listed.name != layout.name:
        report(f"macro: listed {listed.name}, {label} {layout.name}")
    for name in sorted(set(listed.pins) | set(layout.pins)):
        wanted = listed.pins.get(name)
        found = layout.pins.get(name)
        if wanted is not None and found is not None:
            wanted_key = (wanted["direction"], wanted["use"], sorted(wanted["shapes"]))
            found_key = (found["direction"], found["use"], sorted(found["shapes"]))
            if wanted_key == found_key:
                continue
        report(f"{name}: listed {describe(wanted)}; {label} {describe(found)}")
    listed_order = listed.edge_order()
    layout_order = layout.edge_order()
    for edge in EDGES:
        wanted = listed_order[edge]
        found = layout_order[edge]
        if wanted == found:
            continue
        place = next((i for i, (a, b) in enumerate(zip(wanted, found)) if a != b), min(len(wanted), len(found)))
        wanted_name = wanted[place] if place < len(wanted) else "the end"
        found_name = found[place] if place < len(found) else "the end"
        report(f"{edge} edge order: {len(wanted)} listed, {len(found)} in the {label}; "
               f"place {place + 1} is {wanted_name} in the list and {found_name} in the {label}")
    return differences


def summary(macro):
    signal = sum(1 for pin in macro.pins.values() if pin["use"] not in SUPPLY_USES)
    supply = sum(len(pin["shapes"]) for pin in macro.pins.values() if pin["use"] in SUPPLY_USES)
    order = macro.edge_order()
    edges = ", ".join(f"{len(order[edge])} {edge}" for edge in EDGES)
    return (f"{macro.name} {microns(macro.width)} x {microns(macro.height)} um, "
            f"{signal} signal pins and {supply} supply shapes; on the edges {edges}")


def git_lef(spec):
    revision, path = spec.split(":", 1)
    commit = subprocess.run(["git", "rev-parse", "--verify", f"{revision}^{{commit}}"],
                            capture_output=True, text=True)
    text = subprocess.run(["git", "show", spec], capture_output=True, text=True)
    if commit.returncode or text.returncode:
        raise PinListError(f"git cannot show {spec}: {text.stderr.strip() or commit.stderr.strip()}")
    return text.stdout, path, commit.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    taking = commands.add_parser("take", help="write the pin list of a LEF macro")
    taking.add_argument("--lef", required=True,
                        help="LEF file, or REVISION:PATH to take it from the repository's history")
    taking.add_argument("--macro", help="macro to take, where the LEF holds several")
    taking.add_argument("--release", required=True, help="release that the view belongs to")
    taking.add_argument("--command-line", required=True, help="command that regenerates the list")
    taking.add_argument("--output", required=True)
    check = commands.add_parser("check", help="compare a layout's pins and outline with a pin list")
    check.add_argument("--list", required=True)
    layouts = check.add_mutually_exclusive_group(required=True)
    layouts.add_argument("--def", dest="def_file", help="placed or final DEF")
    layouts.add_argument("--lef", help="abstract LEF")
    arguments = parser.parse_args()

    try:
        if arguments.command == "take":
            if Path(arguments.lef).is_file():
                text = Path(arguments.lef).read_text()
                source = f"{arguments.lef} of {arguments.release}"
            elif ":" in arguments.lef:
                text, view, commit = git_lef(arguments.lef)
                source = f"{view} of {arguments.release}, commit {commit}"
            else:
                raise PinListError(f"no LEF {arguments.lef}")
            macro = read_lef(text, arguments.macro)
            count = write_list(macro, arguments.output, source, arguments.command_line)
            print(f"pins: {arguments.output}: {count} shapes of {summary(macro)}")
            return 0

        listed = read_list(arguments.list)
        if arguments.def_file:
            layout = read_def(arguments.def_file)
            label = "layout"
            shown = arguments.def_file
        else:
            layout = read_lef(Path(arguments.lef).read_text(), listed.name)
            label = "LEF"
            shown = arguments.lef
        print(f"pins: list {arguments.list}: {summary(listed)}")
        print(f"pins: {label} {shown}: {summary(layout)}")
        differences = compare(listed, layout, label)
    except (PinListError, OSError, StopIteration, ValueError, IndexError) as error:
        print(f"pins: FAIL, cannot check: {error or 'unexpected end of file'}")
        return 1
    if differences:
        print(f"pins: FAIL, {differences} difference{'s' if differences > 1 else ''}")
        return 1
    print("pins: PASS, every pin, the order along each edge and the outline as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import difflib
import sys
import time

FROZEN_LAYERS = ("M8", "M9")
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("north", "east", "south", "west")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# Net and wire keywords of SPECIALNETS that take exactly one value and do not move a shape.
NET_VALUE_KEYWORDS = ("USE", "SOURCE", "PATTERN", "WEIGHT", "VOLTAGE", "ORIGINAL", "ESTCAP", "FIXEDBUMP")
WIRE_VALUE_KEYWORDS = ("STYLE", "MASK")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS", "STYLES")


class CannotRun(Exception):
    pass


# DEF READING
class Section:
    """Tokens of one DEF section, read line by line up to its END line."""

    def __init__(self, reader, name):
        self.reader = reader
        self.name = name
        self.words = []
        self.position = 0
        self.ended = False

    def where(self):
        return f"{self.reader.path} line {self.reader.number}"

    def peek(self):
        while self.position >= len(self.words):
            if self.ended:
                return None
            text = self.reader.handle.readline()
            if not text:
                raise CannotRun(f"{self.reader.path} ends inside {self.name}")
            self.reader.number += 1
            words = text.split()
            if words[:2] == ["END", self.name]:
                self.ended = True
                self.words = []
                return None
            self.words = words
            self.position = 0
        return self.words[self.position]

    def next(self):
        word = self.peek()
        if word is None:
            raise CannotRun(f"{self.where()}: END {self.name} inside a statement")
        self.position += 1
        return word

    def expect(self, word):
        read = self.next()
        if read != word:
            raise CannotRun(f"{self.where()}: expected '{word}', read '{read}'")

    def number(self, read=None):
        read = self.next() if read is None else read
        try:
            return int(read)
        except ValueError:
            raise CannotRun(f"{self.where()}: expected a number, read '{read}'") from None

    def point(self, previous=None):
        self.expect("(")
        values = []
        while self.peek() != ")":
            read = self.next()
            if read == "*" and previous is not None and len(values) < 2:
                values.append(previous[len(values)])
            else:
                values.append(self.number(read))
        self.expect(")")
        if len(values) not in (2, 3):
            raise CannotRun(f"{self.where()}: a point has {len(values)} values")
        return tuple(values)

    def finish(self):
        if self.peek() is not None:
            raise CannotRun(f"{self.where()}: '{self.peek()}' after the last statement of {self.name}")


class Reader:
    def __init__(self, path):
        self.path = path
        self.number = 0
        try:
            self.handle = open(path, encoding="ascii", errors="replace")
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}") from None


def read_vias(section):
    vias = {}
    while section.peek() is not None:
        section.expect("-")
        name = section.next()
        words = []
        layers = []
        while section.peek() != ";":
            word = section.next()
            words.append(word)
            if word == "LAYERS":
                layers = [section.next() for _ in range(3)]
                words.extend(layers)
            elif word in ("RECT", "POLYGON"):
                layer = section.next()
                words.append(layer)
                if layer not in layers:
                    layers.append(layer)
        section.expect(";")
        vias[name] = {"layers": layers, "text": " ".join(words), "rule": "LAYERS" in words}
    return vias


def via_other_layer(via, layer):
    # A fixed via lists its metals and its cut in any order, and the cut of this PDK is named V<n>,
    # so the other metal is the one that shares the first letter of the layer it leaves.
    if via is None:
        return None
    layers = via["layers"]
    if via["rule"]:
        bottom, _, top = layers
        return {bottom: top, top: bottom}.get(layer)
    others = [other for other in layers if other != layer and other[0] == layer[0]]
    return others[0] if len(others) == 1 and layer in layers else None


def via_reaches_frozen(via, layer):
    if via is None:
        return layer in ("M7",) + FROZEN_LAYERS
    return any(frozen in via["layers"] for frozen in FROZEN_LAYERS)


def read_pins(section):
    pins = {}
    while section.peek() is not None:
        section.expect("-")
        name = section.next()
        pin = {"use": "SIGNAL", "ports": []}
        port = None
        while section.peek() != ";":
            section.expect("+")
            keyword = section.next()
            if keyword in ("NET", "DIRECTION"):
                section.next()
            elif keyword == "SPECIAL":
                pass
            elif keyword == "USE":
                pin["use"] = section.next()
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = section.next()
                while section.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    section.next()
                    section.number()
                low = section.point()
                high = section.point()
                port["shapes"].append((layer, low + high))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                x, y = section.point()[:2]
                orient = section.next()
                if orient not in ORIENTATIONS:
                    raise CannotRun(f"{section.where()}: pin {name} has orientation '{orient}'")
                port["place"] = (x, y, orient)
            else:
                raise CannotRun(f"{section.where()}: pin {name}: '+ {keyword}' is not understood")
        section.expect(";")
        if name in pins:
            raise CannotRun(f"{section.where()}: pin {name} is given twice")
        pins[name] = pin
    return pins


def read_wire(section, net, layer, vias, records):
    width = section.number()
    shape = "-"
    while section.peek() == "+":
        section.next()
        keyword = section.next()
        if keyword == "SHAPE":
            shape = section.next()
        elif keyword in WIRE_VALUE_KEYWORDS:
            section.next()
        else:
            return keyword

    # Route points and vias
    points = []
    previous = None
    while section.peek() not in ("+", ";", "NEW"):
        if section.peek() == "(":
            previous = section.point(previous)
            points.append(previous)
            continue
        if section.peek() == "MASK":
            section.next()
            section.number()
        via_name = section.next()
        array = ""
        if section.peek() == "DO":
            section.next()
            columns = section.number()
            section.expect("BY")
            rows = section.number()
            section.expect("STEP")
            array = f" do {columns} {rows} {section.number()} {section.number()}"
        if previous is None or via_name.lstrip("-").isdigit() or section.peek() not in ("(", "+", ";", "NEW"):
            raise CannotRun(f"{section.where()}: special net {net}: '{via_name} {section.peek()}' is not understood")
        via = vias.get(via_name)
        if via_reaches_frozen(via, layer):
            records["vias"][f"{net} {layer} {via_name} {previous[0]} {previous[1]}{array}"] += 1
        add_strap(records, net, layer, width, shape, points, section)
        points = [previous]
        layer = via_other_layer(via, layer)
    add_strap(records, net, layer, width, shape, points, section)
    return None


def add_strap(records, net, layer, width, shape, points, section):
    if len(points) < 2:
        return
    if layer is None:
        raise CannotRun(f"{section.where()}: a wire of {net} continues after a via whose layers are unknown")
    if layer in FROZEN_LAYERS:
        text = " ".join("( " + " ".join(str(value) for value in point) + " )" for point in points)
        records["straps"][f"{net} {layer} {width} {shape} {text}"] += 1


def read_special_nets(section, vias):
    records = {"straps": collections.Counter(), "vias": collections.Counter()}
    nets = 0
    while section.peek() is not None:
        section.expect("-")
        net = section.next()
        nets += 1
        while section.peek() == "(":
            while section.next() != ")":
                pass
        pending = None
        while pending is not None or section.peek() != ";":
            if pending is None:
                word = section.next()
                if word == "NEW":
                    pending = read_wire(section, net, section.next(), vias, records)
                    continue
                if word != "+":
                    raise CannotRun(f"{section.where()}: special net {net}: '{word}' is not understood")
                keyword = section.next()
            else:
                keyword, pending = pending, None
            if keyword in ("ROUTED", "FIXED", "COVER"):
                pending = read_wire(section, net, section.next(), vias, records)
            elif keyword == "SHIELD":
                section.next()
                pending = read_wire(section, net, section.next(), vias, records)
            elif keyword in NET_VALUE_KEYWORDS:
                section.next()
            elif keyword == "PROPERTY":
                while section.peek() not in ("+", ";"):
                    section.next()
            elif keyword == "RECT":
                layer = section.next()
                if section.peek() == "+":
                    raise CannotRun(f"{section.where()}: special net {net}: a masked RECT is not understood")
                box = section.point() + section.point()
                if layer in FROZEN_LAYERS:
                    records["straps"][f"{net} {layer} 0 RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"] += 1
            else:
                raise CannotRun(f"{section.where()}: special net {net}: '+ {keyword}' is not understood")
        section.expect(";")
    return nets, records


def read_def(path):
    reader = Reader(path)
    start = time.monotonic()
    design = {"units": None, "die": None, "pins": None, "special": None, "vias": {}}
    declared = {}
    ended = False
    for text in reader.handle:
        reader.number += 1
        words = text.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            design["die"] = die_points(words, reader)
        elif keyword == "VIAS":
            design["vias"] = read_vias(counted(Section(reader, "VIAS"), words, declared))
        elif keyword == "PINS":
            design["pins"] = read_pins(counted(Section(reader, "PINS"), words, declared))
        elif keyword == "SPECIALNETS":
            section = counted(Section(reader, "SPECIALNETS"), words, declared)
            design["nets"], design["special"] = read_special_nets(section, design["vias"])
        elif keyword in SKIPPED_SECTIONS and words[-1] == ";":
            skip_section(reader, keyword)
        elif words[:2] == ["END", "DESIGN"]:
            ended = True
            break
    reader.handle.close()

    # Whole design read
    if not ended:
        raise CannotRun(f"{path} has no END DESIGN line")
    for name, value in (("UNITS DISTANCE MICRONS", design["units"]), ("DIEAREA", design["die"]),
                        ("PINS", design["pins"]), ("SPECIALNETS", design["special"])):
        if value is None:
            raise CannotRun(f"{path} has no {name}")
    if len(design["pins"]) != declared["PINS"]:
        raise CannotRun(f"{path}: PINS declares {declared['PINS']} pins, {len(design['pins'])} were read")
    if design["nets"] != declared["SPECIALNETS"]:
        raise CannotRun(f"{path}: SPECIALNETS declares {declared['SPECIALNETS']} nets, {design['nets']} were read")
    design["lines"] = reader.number
    design["seconds"] = time.monotonic() - start
    return design


def skip_section(reader, name):
    for text in reader.handle:
        reader.number += 1
        if "END" in text and text.split()[:2] == ["END", name]:
            return
    raise CannotRun(f"{reader.path} ends inside {name}")


def counted(section, words, declared):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise CannotRun(f"{section.where()}: '{' '.join(words)}' is not understood")
    declared[section.name] = int(words[1])
    return section


def die_points(words, reader):
    values = [word for word in words[1:] if word not in ("(", ")", ";")]
    if words[-1] != ";" or len(values) < 4 or len(values) % 2:
        raise CannotRun(f"{reader.path} line {reader.number}: '{' '.join(words)}' is not understood")
    try:
        return tuple(int(value) for value in values)
    except ValueError:
        raise CannotRun(f"{reader.path} line {reader.number}: '{' '.join(words)}' is not understood") from None


# FROZEN ITEMS
def placed_box(shape, place):
    x, y, orient = place
    corners = [ORIENTATIONS[orient](shape[0], shape[1]), ORIENTATIONS[orient](shape[2], shape[3])]
    return (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
            max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)


def edge_of(box, die):
    # The nearest die edge, with ties going to the first edge of EDGES.
    left, bottom, right, top = die
    gaps = {"north": top - box[3], "east": right - box[2], "south": box[1] - bottom, "west": box[0] - left}
    return min(EDGES, key=lambda edge: gaps[edge])


def frozen_items(design):
    die = design["die"]
    die_box = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    plan = {
        "units": design["units"], "die": die, "pins": {}, "order": {}, "supply": collections.Counter(),
        "straps": design["special"]["straps"], "vias": design["special"]["vias"], "viadefs": {},
    }

    # Signal and supply pins
    edges = {edge: [] for edge in EDGES}
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            for port in pin["ports"]:
                for layer, shape in port["shapes"]:
                    if layer in FROZEN_LAYERS:
                        box = placed_box(shape, port["place"]) if port["place"] else shape
                        plan["supply"][f"{name} {layer} {box[0]} {box[1]} {box[2]} {box[3]}"] += 1
            continue
        shapes = []
        boxes = []
        for port in pin["ports"]:
            for layer, shape in port["shapes"]:
                shapes.append((layer, shape, port["place"]))
                if port["place"]:
                    boxes.append(placed_box(shape, port["place"]))
        plan["pins"][name] = sorted(shapes, key=lambda item: (item[0], item[1], item[2] or ()))
        if boxes:
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            edge = edge_of(box, die_box)
            along = box[0] + box[2] if edge in ("north", "south") else box[1] + box[3]
            edges[edge].append((along, name))

    # Order along each edge, west to east and south to north
    for edge, entries in edges.items():
        for index, (_, name) in enumerate(sorted(entries), 1):
            plan["order"][name] = (edge, index)

    # Vias of the M8 straps
    for name, via in design["vias"].items():
        if via_reaches_frozen(via, ""):
            plan["viadefs"][name] = via["text"]
    return plan


# REFERENCE TEXT
def sort_key(text):
    return [(0, int(word), "") if word.lstrip("-").isdigit() else (1, 0, word) for word in text.split()]


def pin_text(name, layer, shape, place):
    at = f"at {place[0]} {place[1]} {place[2]}" if place else "unplaced"
    return f"{name} {layer} {shape[0]} {shape[1]} {shape[2]} {shape[3]} {at}"


def pin_shapes(shapes):
    if shapes is None:
        return "absent"
    return "; ".join(pin_text("", *shape).strip() for shape in shapes)


def write_plan(plan, source, out):
    units = plan["units"]
    microns = " ".join(f"{value / units:.4f}".rstrip("0").rstrip(".") for value in plan["die"])
    lines = [f"# Generated by scripts/floorplan_freeze.py extract from {source}. Do not edit by hand.",
             f"units {units}", f"diearea {' '.join(str(value) for value in plan['die'])} um {microns}", ""]
    for name in sorted(plan["pins"], key=sort_key):
        lines += [f"pin {pin_text(name, *shape)}" for shape in plan["pins"][name]]
    lines.append("")
    for edge in EDGES:
        names = sorted((index, name) for name, (side, index) in plan["order"].items() if side == edge)
        lines += [f"order {edge} {index} {name}" for index, name in names]
    lines.append("")
    for group, word in (("supply", "supply"), ("straps", "strap"), ("vias", "via")):
        for text in sorted(plan[group], key=sort_key):
            lines += [f"{word} {text}"] * plan[group][text]
        lines.append("")
    lines += [f"viadef {name} {plan['viadefs'][name]}" for name in sorted(plan["viadefs"])]
    out.write("\n".join(lines) + "\n")


def read_plan(path):
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the reference {path}: {getattr(error, 'strerror', None) or error}") from None
    plan = {"units": None, "die": None, "pins": {}, "order": {}, "supply": collections.Counter(),
            "straps": collections.Counter(), "vias": collections.Counter(), "viadefs": {}}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            kind, rest = words[0], words[1:]
            if kind == "units":
                plan["units"] = int(rest[0])
            elif kind == "diearea":
                plan["die"] = tuple(int(value) for value in rest[:rest.index("um")])
            elif kind == "pin":
                shape = tuple(int(value) for value in rest[2:6])
                if rest[6] == "at" and len(rest) == 10:
                    place = (int(rest[7]), int(rest[8]), rest[9])
                elif rest[6:] == ["unplaced"]:
                    place = None
                else:
                    raise ValueError
                plan["pins"].setdefault(rest[0], []).append((rest[1], shape, place))
            elif kind == "order" and len(rest) == 3:
                plan["order"][rest[2]] = (rest[0], int(rest[1]))
            elif kind in ("supply", "strap", "via") and rest:
                plan[{"supply": "supply", "strap": "straps", "via": "vias"}[kind]][" ".join(rest)] += 1
            elif kind == "viadef" and len(rest) > 1:
                plan["viadefs"][rest[0]] = " ".join(rest[1:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path} line {number}: '{line}' is not understood") from None
    for name, value in (("units", plan["units"]), ("diearea", plan["die"]), ("pin", plan["pins"]),
                        ("order", plan["order"]), ("strap", plan["straps"])):
        if not value:
            raise CannotRun(f"the reference {path} has no {name} line")
    return plan


# COMPARISON
def compare(reference, layout):
    misses = []

    def miss(what, item, expected, found):
        misses.append(f"MISS {what}{' ' + item if item else ''}: reference {expected}, layout {found}")

    if reference["units"] != layout["units"]:
        miss("units", "", reference["units"], layout["units"])
    if reference["die"] != layout["die"]:
        miss("die area", "", " ".join(map(str, reference["die"])), " ".join(map(str, layout["die"])))

    # Pins
    for name in sorted(set(reference["pins"]) | set(layout["pins"]), key=sort_key):
        expected = reference["pins"].get(name)
        found = layout["pins"].get(name)
        if expected == found:
            continue
        if expected is None or found is None:
            miss("pin", name, pin_shapes(expected), pin_shapes(found))
        elif len(expected) == 1 and len(found) == 1:
            (layer, shape, place), (new_layer, new_shape, new_place) = expected[0], found[0]
            if layer != new_layer:
                miss("pin layer", name, layer, new_layer)
            if shape != new_shape:
                miss("pin shape", name, " ".join(map(str, shape)), " ".join(map(str, new_shape)))
            if place != new_place:
                miss("pin location", name, " ".join(map(str, place or ["unplaced"])),
                     " ".join(map(str, new_place or ["unplaced"])))
        else:
            miss("pin shapes", name, pin_shapes(expected), pin_shapes(found))

    # Edge order of the pins in both
    common = set()
    for name in sorted(set(reference["order"]) & set(layout["order"]), key=sort_key):
        if reference["order"][name][0] == layout["order"][name][0]:
            common.add(name)
        else:
            miss("pin edge", name, "%s %d" % reference["order"][name], "%s %d" % layout["order"][name])
    places = [order_places(plan["order"]) for plan in (reference, layout)]
    for edge in EDGES:
        names = [[name for name, _ in sorted(plan["order"].items(), key=lambda item: item[1][1])
                  if name in common and plan["order"][name][0] == edge] for plan in (reference, layout)]
        matcher = difflib.SequenceMatcher(None, names[0], names[1], autojunk=False)
        moved = set()
        for tag, first, last, new_first, new_last in matcher.get_opcodes():
            if tag != "equal":
                moved.update(names[0][first:last])
                moved.update(names[1][new_first:new_last])
        for name in sorted(moved, key=lambda name: reference["order"][name][1]):
            miss("edge order", name, places[0][name], places[1][name])

    # Supply pins, straps and their vias
    for group, what in (("supply", "supply pin"), ("straps", "strap"), ("vias", "strap via")):
        for text in sorted(set(reference[group]) | set(layout[group]), key=sort_key):
            expected, found = reference[group][text], layout[group][text]
            if expected != found:
                miss(what, text, presence(expected), presence(found))
    for name in sorted(set(reference["viadefs"]) | set(layout["viadefs"])):
        expected, found = reference["viadefs"].get(name), layout["viadefs"].get(name)
        if expected != found:
            miss("via definition", name, expected or "absent", found or "absent")
    return misses


def order_places(order):
    places = {}
    previous = {}
    for name, (edge, index) in sorted(order.items(), key=lambda item: item[1]):
        places[name] = f"{edge} {index} after {previous[edge]}" if edge in previous else f"{edge} {index} first"
        previous[edge] = name
    return places


def presence(count):
    return {0: "absent", 1: "present"}.get(count, f"{count} times")


# COMMANDS
def extract(arguments):
    design = read_def(arguments.definition)
    write_plan(frozen_items(design), arguments.source or arguments.definition, sys.stdout)
    print(f"extract: {design['lines']} lines of {arguments.definition} in {design['seconds']:.1f} s", file=sys.stderr)


def check(arguments):
    reference = read_plan(arguments.reference)
    design = read_def(arguments.definition)
    layout = frozen_items(design)
    print(f"read {design['lines']} lines of {arguments.definition} in {design['seconds']:.1f} s")
    misses = compare(reference, layout)
    for line in misses:
        print(line)
    if misses:
        print(f"FLOORPLAN FREEZE FAIL: {len(misses)} differences")
        return 1
    edges = collections.Counter(edge for edge, _ in layout["order"].values())
    print(f"FLOORPLAN FREEZE PASS: die area, {len(layout['pins'])} signal pins and their order "
          f"({', '.join(f'{edge} {edges[edge]}' for edge in EDGES)}), "
          f"{sum(layout['supply'].values())} supply pin shapes, {sum(layout['straps'].values())} straps, "
          f"{sum(layout['vias'].values())} strap vias and {len(layout['viadefs'])} via definitions on "
          f"{' and '.join(FROZEN_LAYERS)} as in {arguments.reference}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Outline, pins and upper supply grid of a layout against a frozen reference.")
    commands = parser.add_subparsers(dest="command", required=True)
    extract_parser = commands.add_parser("extract", help="print the frozen items of a DEF")
    extract_parser.add_argument("definition", metavar="DEF")
    extract_parser.add_argument("--source", help="origin of the DEF named in the first line")
    check_parser = commands.add_parser("check", help="compare a DEF with a reference")
    check_parser.add_argument("--reference", required=True)
    check_parser.add_argument("definition", metavar="DEF")
    arguments = parser.parse_args()
    try:
        if arguments.command == "extract":
            extract(arguments)
            return 0
        return check(arguments)
    except CannotRun as error:
        prefix = "FLOORPLAN FREEZE FAIL: cannot run" if arguments.command == "check" else "cannot run"
        print(f"{prefix}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

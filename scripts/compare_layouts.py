#!/usr/bin/env python3
# ==============================================================================
# compare_layouts.py : frozen floorplan and abstract of two routed layouts
# ==============================================================================

import argparse
import collections
import decimal
import os
import re
import subprocess
import sys
import time

CELL = "mdet"
SUPPLIES = ("VDD", "VSS")
SUPPLY_USES = ("POWER", "GROUND")
EDGES = {"west": ("south", "north"), "east": ("south", "north"), "south": ("west", "east"), "north": ("west", "east")}
MACRO_MASTER = "fakeram_256x64"
ROUTING_LAYERS = {"M%d" % level for level in range(1, 10)} | {"V%d" % level for level in range(1, 10)}
HEADER_LINES = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
GDS_TOLERANCE = decimal.Decimal("0.001")

# Sections read from the DEF. The others, NETS among them, are skipped line
# by line.
READ_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"}
SECTIONS = READ_SECTIONS | {
    "NETS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "STYLES",
    "SCANCHAINS", "FILLS", "SLOTS", "BEGINEXT", "PINPROPERTIES", "COMPONENTMASKSHIFT",
}

# Orientation of DEF pins and components, as a map of (x, y)
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

differences = []

# Parts of the layout that a revision may change by design, such as the
# macros and grid of the wide-memory derivative or the outline and pin
# places of the square-outline derivative: their differences are counted
# and reported, not failed.
changes = {}
changing = [None]


class ParseError(Exception):
    pass


def fail(what):
    if changing[0] is not None:
        changes.setdefault(changing[0], []).append(what)
        if len(changes[changing[0]]) <= 3:
            print("CHANGED " + what)
        return
    differences.append(what)
    print("FAIL " + what)


def compare_part(part, allowed, function, *args):
    changing[0] = part if part in allowed else None
    function(*args)
    changing[0] = None


def report(part, allowed, what):
    compare_part(part, allowed, fail, what)


def note(what):
    print("     " + what)


def caveat(what):
    print("NOTE " + what)


def tokens_of(statement):
    words = statement.split()
    if words and words[-1] == ";":
        words.pop()
    elif words and words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    return words


# Groups of a statement between its "+" signs. The SHAPE, STYLE and MASK
# options of a wiring element stay with the element, since they sit between
# its width and its points.
def split_options(words):
    groups = [[]]
    for index, word in enumerate(words):
        if word == "+" and words[index + 1:index + 2] not in (["SHAPE"], ["STYLE"], ["MASK"]):
            groups.append([])
        elif word != "+":
            groups[-1].append(word)
    return groups


def numbers_in(words):
    values = []
    for word in words:
        if word in ("(", ")"):
            continue
        values.append(int(word))
    return values


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = {}
        self.tracks = collections.Counter()
        self.vias = {}
        self.macros = {}
        self.components = 0
        self.pins = {}
        self.blockages = collections.Counter()
        self.special = {}
        self.sections = set()
        self.errors = []

    def micron(self, value):
        return "%.3f" % (value / self.dbu)

    def point(self, x, y):
        return "(%s, %s)" % (self.micron(x), self.micron(y))


def read_def(path, master):
    layout = Layout(path)
    section = None
    skipping = False
    buffer = []
    with open(path, buffering=1 << 22) as stream:
        for line in stream:
            if skipping:
                if line.startswith("END "):
                    skipping = False
                    section = None
                continue
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue
            if not buffer and stripped.startswith("END "):
                section = None
                continue
            buffer.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(buffer)
            buffer = []
            if section is None:
                keyword = statement.split(None, 1)[0]
                if keyword in SECTIONS:
                    section = keyword
                    layout.sections.add(keyword)
                    skipping = keyword not in READ_SECTIONS
                    continue
                read_top(layout, keyword, statement)
            else:
                try:
                    read_item(layout, section, statement, master)
                except (ParseError, ValueError, IndexError, KeyError) as error:
                    layout.errors.append("%s statement not understood (%s): %.120s" % (section, error, statement))
    if buffer:
        layout.errors.append("statement not closed at the end of the file: %.120s" % " ".join(buffer))
    return layout


def read_top(layout, keyword, statement):
    words = tokens_of(statement)
    if keyword == "DESIGN":
        layout.design = words[1]
    elif keyword == "UNITS":
        layout.dbu = int(words[3])
    elif keyword == "DIEAREA":
        values = numbers_in(words[1:])
        layout.die = tuple(zip(values[0::2], values[1::2]))
    elif keyword == "ROW":
        layout.rows[words[1]] = tuple(words[2:])
    elif keyword == "TRACKS":
        layout.tracks[" ".join(words[1:])] += 1


def read_item(layout, section, statement, master):
    if section == "COMPONENTS":
        layout.components += 1
        if any(name in statement for name in master):
            read_component(layout, tokens_of(statement), master)
    elif section == "PINS":
        read_pin(layout, tokens_of(statement))
    elif section == "BLOCKAGES":
        words = tokens_of(statement)
        if words[0] != "-":
            raise ParseError("no leading dash")
        layout.blockages[" ".join(words[1:])] += 1
    elif section == "SPECIALNETS":
        read_special(layout, tokens_of(statement))
    elif section == "VIAS":
        words = tokens_of(statement)
        layout.vias[words[1]] = " ".join(words[2:])


def read_component(layout, words, master):
    if words[0] != "-" or len(words) < 3:
        raise ParseError("no name and master")
    if words[2] not in master:
        return
    name = words[1].replace("\\", "")
    record = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None,
              "routehalo": None}
    for group in split_options(words[3:]):
        if not group:
            continue
        if group[0] in ("PLACED", "FIXED", "COVER"):
            record["status"] = group[0]
            record["x"], record["y"] = numbers_in(group[1:5])
            record["orient"] = group[5]
        elif group[0] == "HALO":
            record["halo"] = " ".join(group[1:])
        elif group[0] == "ROUTEHALO":
            record["routehalo"] = " ".join(group[1:])
    layout.macros[name] = record


def read_pin(layout, words):
    if words[0] != "-":
        raise ParseError("no leading dash")
    name = words[1].replace("\\", "")
    # The net a pin joins is an internal name of the netlist, so it is
    # left out of the comparison.
    pin = {"direction": None, "use": None, "special": False, "ports": []}
    port = None
    for group in split_options(words[2:]):
        if not group:
            continue
        keyword = group[0]
        if keyword == "DIRECTION":
            pin["direction"] = group[1]
        elif keyword == "USE":
            pin["use"] = group[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword in ("PLACED", "FIXED", "COVER"):
                x, y = numbers_in(group[1:5])
                port["place"] = (keyword, x, y, group[5])
            elif keyword == "VIA":
                port["shapes"].append(("VIA", group[1], " ".join(group[2:-4]), tuple(numbers_in(group[-4:]))))
            else:
                start = group.index("(")
                port["shapes"].append((keyword, group[1], " ".join(group[2:start]), tuple(numbers_in(group[start:]))))
        elif keyword in ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
            continue
        else:
            raise ParseError("option " + keyword)
    for port in pin["ports"]:
        port["shapes"].sort()
    layout.pins[name] = pin


def read_special(layout, words):
    if words[0] != "-":
        raise ParseError("no leading dash")
    name = words[1]
    groups = split_options(words[2:])
    net = {"header": [" ".join(groups[0])], "shapes": collections.Counter()}
    for group in groups[1:]:
        if not group:
            continue
        keyword = group[0]
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            start = 2 if keyword == "SHIELD" else 1
            read_wiring(net["shapes"], group[start:])
        elif keyword in ("RECT", "POLYGON"):
            net["shapes"][(keyword, group[1], " ".join(group[2:]))] += 1
        elif keyword == "VIA":
            net["shapes"][("VIA", group[1], " ".join(group[2:]))] += 1
        else:
            net["header"].append(" ".join(group))
    net["header"].sort()
    layout.special[name] = net


def read_wiring(shapes, words):
    element = []
    for word in words + ["NEW"]:
        if word != "NEW":
            element.append(word)
        elif element:
            read_element(shapes, element)
            element = []


def read_element(shapes, words):
    layer = words[0]
    width = words[1]
    options = []
    index = 2
    while index < len(words) and words[index] in ("SHAPE", "STYLE", "MASK"):
        options.append(words[index] + " " + words[index + 1])
        index += 2
    options = " ".join(options)
    last = None
    mask = ""
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError("point of %d values" % len(values))
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            point = (int(x), int(y), int(values[2]) if len(values) == 3 else None)
            if last is not None:
                ends = tuple(sorted((last, point), key=lambda end: (end[0], end[1], end[2] or 0)))
                shapes[("WIRE", layer, width, options + mask, ends)] += 1
            last = point
            mask = ""
            index = close + 1
        elif word == "MASK":
            mask = " MASK " + words[index + 1]
            index += 2
        else:
            if last is None:
                raise ParseError("via before any point")
            via = [word]
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                via.append(words[index])
                index += 1
            if index < len(words) and words[index] == "DO":
                via.extend(words[index:index + 7])
                index += 7
            shapes[("VIA", layer, options + mask, " ".join(via), (last[0], last[1]))] += 1
            mask = ""


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

class Abstract:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.header = {}
        self.properties = {}
        self.pins = {}
        self.obstructions = {}
        self.errors = []


def lef_words(path):
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            for word in line.split():
                if word.endswith(";") and word != ";":
                    yield word[:-1]
                    yield ";"
                else:
                    yield word


def number_text(value):
    try:
        return str(decimal.Decimal(value).normalize())
    except decimal.InvalidOperation:
        return value


def read_statement(words, first):
    statement = [first]
    for word in words:
        if word == ";":
            return statement
        statement.append(word)
    raise ParseError("file ends inside " + first)


def read_geometry(words):
    shapes = []
    layer = None
    for word in words:
        if word == "END":
            return shapes
        statement = read_statement(words, word)
        keyword = statement[0]
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword in ("RECT", "POLYGON", "PATH"):
            body = [value for value in statement[1:] if value not in ("MASK", "ITERATE")]
            if "MASK" in statement:
                body = body[1:]
            coordinates = tuple(decimal.Decimal(value) for value in body)
            shapes.append((layer, keyword, coordinates))
        elif keyword == "VIA":
            shapes.append((layer, "VIA", tuple(number_text(value) for value in statement[1:])))
        elif keyword in ("WIDTH", "CLASS"):
            continue
        else:
            raise ParseError("geometry statement " + keyword)
    raise ParseError("file ends inside geometry")


def read_lef(path):
    abstract = Abstract(path)
    words = lef_words(path)
    try:
        for word in words:
            if word == "MACRO":
                abstract.name = next(words)
                read_macro(abstract, words, abstract.name)
                break
    except (ParseError, StopIteration, decimal.InvalidOperation) as error:
        abstract.errors.append("abstract not understood: %s" % (str(error) or "file ends early"))
    return abstract


def read_macro(abstract, words, cell):
    for word in words:
        if word == "END":
            if next(words) == cell:
                return
            raise ParseError("END of another block inside MACRO " + cell)
        if word == "PIN":
            read_lef_pin(abstract, words, next(words))
        elif word == "OBS":
            for layer, kind, coordinates in read_geometry(words):
                if kind == "VIA":
                    raise ParseError("via among the obstructions")
                box = (min(coordinates[0::2]), min(coordinates[1::2]), max(coordinates[0::2]), max(coordinates[1::2]))
                entry = abstract.obstructions.setdefault(layer, [0, box])
                entry[0] += 1
                old = entry[1]
                entry[1] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        else:
            statement = read_statement(words, word)
            text = " ".join(number_text(value) for value in statement[1:])
            group = abstract.header if statement[0] in HEADER_LINES else abstract.properties
            group.setdefault(statement[0], []).append(text)
    raise ParseError("file ends inside MACRO " + cell)


def read_lef_pin(abstract, words, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    for word in words:
        if word == "END":
            if next(words) != name:
                raise ParseError("PIN %s not closed" % name)
            for port in pin["ports"]:
                port.sort()
            abstract.pins[name] = pin
            return
        if word == "PORT":
            pin["ports"].append(read_geometry(words))
        else:
            statement = read_statement(words, word)
            # Antenna figures follow the wiring inside the block, so only
            # the direction, use and shape of a pin are kept.
            if statement[0] in ("DIRECTION", "USE", "SHAPE"):
                pin[statement[0]] = " ".join(statement[1:])
    raise ParseError("file ends inside PIN " + name)


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/|\\\n", re.S)
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


class TimingView:
    def __init__(self, path):
        self.path = path
        self.cells = []
        self.pins = {}
        self.buses = {}
        self.supplies = {}
        self.errors = []


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_groups(tokens):
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise ParseError("} without a group")
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            if index + 2 >= count:
                raise ParseError("file ends after %s :" % word)
            stack[-1].attributes[word] = unquote(tokens[index + 2])
            index += 3
            continue
        if following != "(":
            raise ParseError("%s where an attribute or group was expected" % word)
        try:
            close = tokens.index(")", index + 2)
        except ValueError:
            raise ParseError("%s ( not closed" % word)
        names = [unquote(value) for value in tokens[index + 2:close] if value != ","]
        if close + 1 < count and tokens[close + 1] == "{":
            group = Group(word, names)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        else:
            index = close + 1
    if len(stack) != 1:
        raise ParseError("file ends inside %s (%s)" % (stack[-1].kind, ", ".join(stack[-1].names)))
    return root


def bus_range(types, name):
    bus_type = types.get(name)
    if bus_type is None:
        return "type %s not defined" % name
    fields = [bus_type.attributes.get(field) for field in ("bit_width", "bit_from", "bit_to")]
    if None in fields:
        return "type %s without bit_width, bit_from or bit_to" % name
    return "%s bits [%s:%s]" % tuple(fields)


def read_liberty(path):
    view = TimingView(path)
    try:
        with open(path) as stream:
            text = LIBERTY_COMMENT.sub(" ", stream.read())
        root = read_groups(LIBERTY_TOKEN.findall(text))
    except (ParseError, ValueError) as error:
        view.errors.append("timing view not understood: %s" % error)
        return view
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        view.errors.append("%d library groups, expected one" % len(libraries))
        return view
    library = libraries[0]
    view.cells = [group for group in library.groups if group.kind == "cell"]
    if len(view.cells) != 1:
        return view
    cell = view.cells[0]
    types = {group.names[0]: group for group in library.groups + cell.groups if group.kind == "type" and group.names}
    for group in cell.groups:
        if group.kind == "pg_pin":
            for name in group.names:
                view.supplies[name] = group.attributes.get("pg_type")
        elif group.kind == "pin":
            read_liberty_pin(view, group, None)
        elif group.kind in ("bus", "bundle"):
            direction = group.attributes.get("direction")
            if group.kind == "bus":
                width = bus_range(types, group.attributes.get("bus_type"))
            else:
                width = "members %s" % group.attributes.get("members")
            for name in group.names:
                view.buses[name] = {"kind": group.kind, "direction": direction, "width": width}
            for member in group.groups:
                if member.kind == "pin":
                    read_liberty_pin(view, member, direction)
    return view


def read_liberty_pin(view, group, direction):
    for name in group.names:
        view.pins[name] = {
            "direction": group.attributes.get("direction", direction),
            "clock": group.attributes.get("clock", "false"),
        }


# ------------------------------------------------------------------------------
# Comparison of the layouts
# ------------------------------------------------------------------------------

def compare_header(base, final):
    if base.design != final.design:
        fail("design name: base %s, final %s" % (base.design, final.design))
    if base.dbu != final.dbu:
        fail("DEF units: base %s, final %s per micron" % (base.dbu, final.dbu))


def compare_die(base, final):
    if base.die != final.die:
        fail("die area: base %s, final %s" % (" ".join(base.point(*p) for p in base.die),
                                               " ".join(final.point(*p) for p in final.die)))


def core_of(layout):
    x0 = y0 = x1 = y1 = None
    heights = sorted({int(row[2]) for row in layout.rows.values()})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    for site, x, y, orient, *rest in layout.rows.values():
        x, y = int(x), int(y)
        count_x = int(rest[1]) if len(rest) >= 4 and rest[0] == "DO" else 1
        step_x = int(rest[5]) if len(rest) >= 7 and rest[4] == "STEP" else 0
        right = x + count_x * step_x
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = right if x1 is None else max(x1, right)
        y1 = y + pitch if y1 is None else max(y1, y + pitch)
    return (x0, y0, x1, y1)


def describe_row(layout, fields):
    site, x, y, orient, *rest = fields
    return "%s at %s %s %s" % (site, layout.point(int(x), int(y)), orient, " ".join(rest))


def compare_rows(base, final):
    base_core, final_core = core_of(base), core_of(final)
    note("core from %d rows: %s to %s" % (len(base.rows), base.point(*base_core[:2]), base.point(*base_core[2:])))
    if base_core != final_core:
        fail("core: base %s to %s, final %s to %s" % (base.point(*base_core[:2]), base.point(*base_core[2:]),
                                                       final.point(*final_core[:2]), final.point(*final_core[2:])))
    for track in sorted(set(base.tracks) | set(final.tracks)):
        if base.tracks[track] != final.tracks[track]:
            fail("tracks %s: %d in base, %d in final" % (track, base.tracks[track], final.tracks[track]))


def compare_row_cuts(base, final):
    for name in sorted(set(base.rows) | set(final.rows)):
        if name not in final.rows:
            fail("row %s only in base: %s" % (name, describe_row(base, base.rows[name])))
        elif name not in base.rows:
            fail("row %s only in final: %s" % (name, describe_row(final, final.rows[name])))
        elif base.rows[name] != final.rows[name]:
            fail("row %s: base %s, final %s" % (name, describe_row(base, base.rows[name]),
                                                describe_row(final, final.rows[name])))


def pin_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        status, origin_x, origin_y, orient = port["place"]
        turn = ORIENTS[orient]
        for kind, layer, options, values in port["shapes"]:
            if kind == "VIA":
                points = [values[0:2]]
            else:
                points = list(zip(values[0::2], values[1::2]))
            moved = [turn(x, y) for x, y in points]
            xs = [origin_x + x for x, y in moved]
            ys = [origin_y + y for x, y in moved]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def pin_edge(layout, pin):
    boxes = pin_boxes(pin)
    if not boxes or not layout.die:
        return "unplaced"
    xs = [x for x, y in layout.die]
    ys = [y for x, y in layout.die]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    distances = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
    touching = sorted(edge for edge, distance in distances.items() if distance <= 0)
    if touching:
        return "+".join(touching)
    return "inside, nearest %s" % min(distances, key=distances.get)


def describe_shapes(layout, shapes):
    text = []
    for kind, layer, options, values in shapes:
        points = " ".join(layout.point(x, y) for x, y in zip(values[0::2], values[1::2]))
        text.append(" ".join(word for word in (kind if kind != "LAYER" else "", layer, options, points) if word))
    return "; ".join(text) or "none"


def describe_place(layout, place):
    if place is None:
        return "unplaced"
    status, x, y, orient = place
    return "%s %s %s" % (status, layout.point(x, y), orient)


# The supply pins are the straps of the grid, so their shapes and places
# may change only where both the pin places and the grid may.
def geometry_part(supply, allowed):
    if not supply:
        return "pin-places"
    return "grid" if "pin-places" in allowed else None


def compare_pins(base, final, allowed):
    names = sorted(set(base.pins) | set(final.pins))
    for name in names:
        if name not in final.pins:
            fail("pin %s only in base" % name)
            continue
        if name not in base.pins:
            fail("pin %s only in final" % name)
            continue
        old, new = base.pins[name], final.pins[name]
        for field in ("direction", "use", "special"):
            if old[field] != new[field]:
                fail("pin %s %s: base %s, final %s" % (name, field, old[field], new[field]))
        old_layers = sorted({shape[1] for port in old["ports"] for shape in port["shapes"]})
        new_layers = sorted({shape[1] for port in new["ports"] for shape in port["shapes"]})
        if old_layers != new_layers:
            fail("pin %s layer: base %s, final %s" % (name, ",".join(old_layers), ",".join(new_layers)))
        if len(old["ports"]) != len(new["ports"]):
            fail("pin %s ports: %d in base, %d in final" % (name, len(old["ports"]), len(new["ports"])))
            continue
        part = geometry_part(old["use"] in SUPPLY_USES, allowed)
        for index, (old_port, new_port) in enumerate(zip(old["ports"], new["ports"])):
            label = "pin %s" % name if len(old["ports"]) == 1 else "pin %s port %d" % (name, index + 1)
            if old_port["shapes"] != new_port["shapes"]:
                report(part, allowed, "%s shape: base %s, final %s"
                       % (label, describe_shapes(base, old_port["shapes"]), describe_shapes(final, new_port["shapes"])))
            if old_port["place"] != new_port["place"]:
                report(part, allowed, "%s placement: base %s, final %s"
                       % (label, describe_place(base, old_port["place"]), describe_place(final, new_port["place"])))
        old_edge, new_edge = pin_edge(base, old), pin_edge(final, new)
        if old_edge != new_edge:
            report(part if part == "grid" else None, allowed,
                   "pin %s edge: base %s, final %s" % (name, old_edge, new_edge))
    if "pin-places" in allowed:
        compare_pin_order(base, final)


# Order of the signal pins along each edge, by the centre of their shapes,
# among the pins that sit on that edge in both layouts. A pin that changed
# edge has failed on its edge already.
def edge_order(layout, names, edge):
    positions = []
    for name in names:
        boxes = pin_boxes(layout.pins[name])
        if edge in ("west", "east"):
            middle = min(box[1] for box in boxes) + max(box[3] for box in boxes)
        else:
            middle = min(box[0] for box in boxes) + max(box[2] for box in boxes)
        positions.append((middle, name))
    return [name for middle, name in sorted(positions)]


def neighbours(order, rank, ends):
    before = order[rank - 1] if rank > 0 else "the %s end" % ends[0]
    after = order[rank + 1] if rank + 1 < len(order) else "the %s end" % ends[1]
    return "between %s and %s" % (before, after)


def compare_pin_order(base, final):
    edges = {}
    for name in sorted(set(base.pins) & set(final.pins)):
        if base.pins[name]["use"] in SUPPLY_USES:
            continue
        edge = pin_edge(base, base.pins[name])
        if edge in EDGES and pin_edge(final, final.pins[name]) == edge:
            edges.setdefault(edge, []).append(name)
    for edge, ends in EDGES.items():
        names = edges.get(edge, [])
        old_order, new_order = edge_order(base, names, edge), edge_order(final, names, edge)
        note("%d pins along the %s edge" % (len(names), edge))
        new_ranks = {name: rank for rank, name in enumerate(new_order)}
        for old_rank, name in enumerate(old_order):
            new_rank = new_ranks[name]
            if old_rank != new_rank:
                fail("pin %s order on the %s edge from the %s end: base %d of %d %s, final %d of %d %s"
                     % (name, edge, ends[0], old_rank + 1, len(names), neighbours(old_order, old_rank, ends),
                        new_rank + 1, len(names), neighbours(new_order, new_rank, ends)))


# With same_set, the instance names and masters fail even where the
# macros may move.
def compare_macros(base, final, allowed, same_set):
    set_part = None if same_set else "macros"
    for name in sorted(set(base.macros) | set(final.macros)):
        if name not in final.macros:
            report(set_part, allowed, "macro %s only in base" % name)
            continue
        if name not in base.macros:
            report(set_part, allowed, "macro %s only in final" % name)
            continue
        old, new = base.macros[name], final.macros[name]
        if old["master"] != new["master"]:
            report(set_part, allowed, "macro %s master: base %s, final %s" % (name, old["master"], new["master"]))
        if (old["x"], old["y"]) != (new["x"], new["y"]):
            old_place = base.point(old["x"], old["y"]) if old["x"] is not None else "unplaced"
            new_place = final.point(new["x"], new["y"]) if new["x"] is not None else "unplaced"
            report("macros", allowed, "macro %s position: base %s, final %s" % (name, old_place, new_place))
        for field in ("orient", "status", "halo", "routehalo"):
            if old[field] != new[field]:
                report("macros", allowed, "macro %s %s: base %s, final %s" % (name, field, old[field], new[field]))


def describe_tokens(layout, text):
    words = text.split()
    out = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            out.append(layout.point(int(words[index + 1]), int(words[index + 2])))
            index += 4
        else:
            out.append(words[index])
            index += 1
    return " ".join(out)


def compare_blockages(base, final):
    for blockage in sorted(set(base.blockages) | set(final.blockages)):
        if base.blockages[blockage] != final.blockages[blockage]:
            fail("keep-out %s: %d in base, %d in final" % (describe_tokens(base, blockage),
                                                          base.blockages[blockage], final.blockages[blockage]))


def describe_wiring(layout, shape):
    kind, layer = shape[0], shape[1]
    if kind == "WIRE":
        width, options, ends = shape[2], shape[3], shape[4]
        text = ["%s wire width %s" % (layer, layout.micron(int(width)))]
        for x, y, extension in ends:
            text.append(layout.point(x, y) + ("" if extension is None else " ext %s" % extension))
        return " ".join(text[:1]) + " " + " to ".join(text[1:]) + (" " + options if options else "")
    if kind == "VIA" and len(shape) == 5:
        options, via, at = shape[2], shape[3], shape[4]
        return "%s via %s at %s%s" % (layer, via, layout.point(*at), " " + options if options else "")
    return "%s %s %s" % (kind, layer, describe_tokens(layout, shape[2]))


def compare_special(base, final):
    for supply in SUPPLIES:
        for layout in (base, final):
            if supply not in layout.special:
                fail("special net %s missing in %s" % (supply, layout.path))
    for name in sorted(set(base.special) | set(final.special)):
        if name not in base.special or name not in final.special:
            if name not in SUPPLIES:
                fail("special net %s only in %s" % (name, "base" if name in base.special else "final"))
            continue
        old, new = base.special[name], final.special[name]
        if old["header"] != new["header"]:
            fail("special net %s connections and use: base %s, final %s"
                 % (name, " + ".join(old["header"]), " + ".join(new["header"])))
        note("special net %s: %d shapes in base, %d in final"
             % (name, sum(old["shapes"].values()), sum(new["shapes"].values())))
        for shape in sorted(set(old["shapes"]) | set(new["shapes"]), key=repr):
            count_old, count_new = old["shapes"][shape], new["shapes"][shape]
            if count_old != count_new:
                fail("special net %s %s: %d in base, %d in final"
                     % (name, describe_wiring(base, shape), count_old, count_new))
    used = set()
    for layout in (base, final):
        for net in layout.special.values():
            for shape in net["shapes"]:
                if shape[0] == "VIA" and len(shape) == 5:
                    used.add(shape[3].split()[0])
                elif shape[0] == "VIA":
                    used.add(shape[1])
    for via in sorted(used):
        old, new = base.vias.get(via), final.vias.get(via)
        if old != new:
            fail("via definition %s: base %s, final %s" % (via, old or "not in DEF", new or "not in DEF"))


# ------------------------------------------------------------------------------
# Comparison of the abstracts
# ------------------------------------------------------------------------------

def describe_lef_shapes(shapes):
    return "; ".join("%s %s %s" % (layer, kind, " ".join(str(value) for value in values))
                     for layer, kind, values in shapes) or "none"


def header_fields(abstract):
    fields = {}
    for keyword in HEADER_LINES:
        lines = abstract.header.get(keyword, [])
        if keyword == "FOREIGN":
            fields["FOREIGN name"] = "; ".join(line.split()[0] for line in lines) or "none"
            fields["FOREIGN offset"] = "; ".join(" ".join(line.split()[1:]) or "none" for line in lines) or "none"
        elif keyword == "SYMMETRY":
            fields[keyword] = " ".join(sorted(" ".join(lines).split())) or "none"
        else:
            fields[keyword] = "; ".join(sorted(lines)) or "none"
    return fields


def die_size(layout):
    xs = [x for x, y in layout.die]
    ys = [y for x, y in layout.die]
    return tuple(decimal.Decimal(value) / layout.dbu for value in (max(xs) - min(xs), max(ys) - min(ys)))


# With the outline changed, each abstract's SIZE is held to its own DEF
# die instead of to the other abstract.
def compare_sizes(abstracts, layouts):
    for label, abstract, layout in zip(("base", "final"), abstracts, layouts):
        words = " ".join(abstract.header.get("SIZE", [])).split()
        die = die_size(layout)
        try:
            size = (decimal.Decimal(words[0]), decimal.Decimal(words[2]))
        except (IndexError, decimal.InvalidOperation):
            size = None
        if len(words) != 3 or words[1] != "BY" or size is None or size != die:
            fail("%s abstract SIZE %s, %s DEF die %s by %s"
                 % (label, " ".join(words) or "none", label, number_text(die[0]), number_text(die[1])))


def compare_abstracts(base, final, cell, allowed):
    for abstract in (base, final):
        if abstract.name != cell:
            fail("%s: abstract MACRO %s, expected %s" % (abstract.path, abstract.name, cell))
    old_fields, new_fields = header_fields(base), header_fields(final)
    for field in old_fields:
        if old_fields[field] != new_fields[field]:
            report("outline" if field == "SIZE" else None, allowed,
                   "abstract %s: base %s, final %s" % (field, old_fields[field], new_fields[field]))
    for field in sorted(set(base.properties) | set(final.properties)):
        old = "; ".join(sorted(base.properties.get(field, ["none"])))
        new = "; ".join(sorted(final.properties.get(field, ["none"])))
        if old != new:
            fail("abstract %s: base %s, final %s" % (field, old, new))
    for name in sorted(set(base.pins) | set(final.pins)):
        label = "abstract supply pin" if name in SUPPLIES else "abstract pin"
        if name not in final.pins or name not in base.pins:
            fail("%s %s only in %s" % (label, name, "base" if name in base.pins else "final"))
            continue
        old, new = base.pins[name], final.pins[name]
        for field in ("DIRECTION", "USE", "SHAPE"):
            if old[field] != new[field]:
                fail("%s %s %s: base %s, final %s" % (label, name, field.lower(), old[field], new[field]))
        old_layers = sorted({shape[0] for port in old["ports"] for shape in port})
        new_layers = sorted({shape[0] for port in new["ports"] for shape in port})
        if old_layers != new_layers:
            fail("%s %s layer: base %s, final %s" % (label, name, ",".join(old_layers), ",".join(new_layers)))
        if sorted(old["ports"]) != sorted(new["ports"]):
            removed = sorted(set(shape for port in old["ports"] for shape in port)
                             - set(shape for port in new["ports"] for shape in port))
            added = sorted(set(shape for port in new["ports"] for shape in port)
                           - set(shape for port in old["ports"] for shape in port))
            supply = name in SUPPLIES or old["USE"] in SUPPLY_USES
            report(geometry_part(supply, allowed), allowed, "%s %s shape: only in base %s, only in final %s"
                   % (label, name, describe_lef_shapes(removed), describe_lef_shapes(added)))
    for supply in SUPPLIES:
        for abstract in (base, final):
            pin = abstract.pins.get(supply)
            if pin is None or pin["USE"] not in ("POWER", "GROUND") or not any(pin["ports"]):
                fail("abstract supply pin %s missing or without shapes in %s" % (supply, abstract.path))

    # The obstructions are the merged shapes of the cells and the routed
    # wires, so they change with any placement or routing and cannot match
    # shape for shape. On the routing layers the set of layers and each
    # layer's bounding box are held to the base. The implant and threshold
    # layers (LVTN, SLVTP and the like) only outline where cells of each
    # threshold were placed, and the integrator neither routes nor places on
    # them, so only their presence is compared.
    # Note that signal wires between the core and the die edge set most of
    # the M2 to M7 extents, so a revision routed afresh can fail here with
    # its floorplan unchanged.
    for abstract in (base, final):
        if not abstract.obstructions:
            fail("abstract %s has no obstructions" % abstract.path)
    layers = sorted(set(base.obstructions) | set(final.obstructions))
    for layer in layers:
        if layer not in final.obstructions or layer not in base.obstructions:
            fail("abstract obstruction layer %s only in %s" % (layer, "base" if layer in base.obstructions else "final"))
            continue
        old, new = base.obstructions[layer][1], final.obstructions[layer][1]
        if old == new:
            continue
        extents = "base (%s, %s) to (%s, %s), final (%s, %s) to (%s, %s)" % (old + new)
        if layer in ROUTING_LAYERS:
            report("outline", allowed, "abstract obstruction extent on %s: %s" % (layer, extents))
        else:
            note("obstruction extent on %s not held: %s" % (layer, extents))
    placement_layers = [layer for layer in layers if layer not in ROUTING_LAYERS]
    if placement_layers:
        caveat("obstructions on %s compared by layer only, since their extent follows the placed cells "
               "and is neither routed nor placed on by the integrator" % ", ".join(placement_layers))


# ------------------------------------------------------------------------------
# Comparison of the timing views
# ------------------------------------------------------------------------------

# Timing values differ between the revisions by design, so only the cell
# name and the interface are compared.
def compare_timing_views(base, final, cell):
    label = "timing view %s" % os.path.basename(base.path)
    for view in (base, final):
        name = view.cells[0].names[0] if view.cells[0].names else "without a name"
        if name != cell:
            fail("%s: timing view cell %s, expected %s" % (view.path, name, cell))
    for kind, old_items, new_items, fields in (
            ("supply pin", base.supplies, final.supplies, None),
            ("bus", base.buses, final.buses, ("kind", "direction", "width")),
            ("pin", base.pins, final.pins, ("direction", "clock"))):
        for name in sorted(set(old_items) | set(new_items)):
            if name not in old_items or name not in new_items:
                fail("%s %s %s only in %s" % (label, kind, name, "base" if name in old_items else "final"))
                continue
            old, new = old_items[name], new_items[name]
            if fields is None:
                if old != new:
                    fail("%s %s %s pg_type: base %s, final %s" % (label, kind, name, old, new))
                continue
            for field in fields:
                if old[field] != new[field]:
                    fail("%s %s %s %s: base %s, final %s" % (label, kind, name, field, old[field], new[field]))


# ------------------------------------------------------------------------------
# Comparison of the GDS
# ------------------------------------------------------------------------------

# The stream is read by gds_outline.py under the Python that has KLayout's
# module, so this script needs no package of its own.
def read_gds(path, python):
    reader = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_outline.py")
    result = subprocess.run([python, reader, path], capture_output=True, text=True)
    if result.returncode != 0:
        last = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise ParseError("outline reader exited with %d: %.200s" % (result.returncode, last))
    tops = []
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) != 7 or words[0] != "top":
            raise ParseError("outline reader line not understood: %.120s" % line)
        dbu = decimal.Decimal(words[2])
        box = tuple(int(value) * dbu for value in words[3:]) if words[3] != "empty" else None
        tops.append((words[1], box))
    if not tops:
        raise ParseError("no top cell")
    return tops


def compare_gds(label, path, tops, layout, cell):
    names = [name for name, box in tops]
    if names != [cell]:
        fail("%s: GDS top cells %s, expected %s alone" % (path, ", ".join(names), cell))
    if len(tops) != 1:
        return
    name, box = tops[0]
    xs = [x for x, y in layout.die]
    ys = [y for x, y in layout.die]
    die = tuple(decimal.Decimal(value) / layout.dbu for value in (min(xs), min(ys), max(xs), max(ys)))
    if box is None or any(abs(a - b) > GDS_TOLERANCE for a, b in zip(box, die)):
        outline = "empty" if box is None else "(%s, %s) to (%s, %s)" % tuple("%.3f" % value for value in box)
        fail("%s GDS %s outline %s, %s DEF die (%s, %s) to (%s, %s)"
             % ((label, name, outline, label) + tuple("%.3f" % value for value in die)))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--base-lef", required=True)
parser.add_argument("--base-lib", required=True, nargs="+")
parser.add_argument("--base-gds", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--final-lef", required=True)
parser.add_argument("--final-lib", required=True, nargs="+")
parser.add_argument("--final-gds", required=True)
parser.add_argument("--cell", default=CELL)
parser.add_argument("--macro-master", nargs="+", default=[MACRO_MASTER])
parser.add_argument("--changed", nargs="*", default=[],
                    choices=["rows", "macros", "keep-outs", "grid", "outline", "pin-places"],
                    help="parts reported as changed by design instead of failed")
parser.add_argument("--same-macros", action="store_true",
                    help="macro instance names and masters identical even with --changed macros")
parser.add_argument("--gds-python", default=os.environ.get("PYTHON_EXE", ""))
arguments = parser.parse_args()

inputs = [arguments.base_def, arguments.base_lef, arguments.base_gds, arguments.final_def, arguments.final_lef,
          arguments.final_gds] + arguments.base_lib + arguments.final_lib
missing = [path for path in inputs if not os.path.isfile(path)]
for path in missing:
    print("FAIL missing input %s" % path)
if len(arguments.base_lib) != len(arguments.final_lib):
    missing.append("timing views")
    print("FAIL %d base timing views against %d final ones" % (len(arguments.base_lib), len(arguments.final_lib)))
if not arguments.gds_python:
    missing.append("GDS reader")
    print("FAIL no Python with KLayout's module for the GDS, give --gds-python or PYTHON_EXE")
if missing:
    print("DIFFERENT: inputs missing, nothing compared")
    sys.exit(1)

layouts = []
for label, path in (("base", arguments.base_def), ("final", arguments.final_def)):
    start = time.time()
    layout = read_def(path, arguments.macro_master)
    note("%s DEF %s: %d rows, %d components, %d pins, %d macros, %d keep-outs, %.1f s"
         % (label, path, len(layout.rows), layout.components, len(layout.pins), len(layout.macros),
            sum(layout.blockages.values()), time.time() - start))
    layouts.append(layout)
base, final = layouts

abstracts = []
for label, path in (("base", arguments.base_lef), ("final", arguments.final_lef)):
    abstract = read_lef(path)
    note("%s abstract %s: MACRO %s, %d pins, %d obstruction layers, %d obstruction shapes"
         % (label, path, abstract.name, len(abstract.pins), len(abstract.obstructions),
            sum(entry[0] for entry in abstract.obstructions.values())))
    abstracts.append(abstract)

views = []
for label, paths in (("base", arguments.base_lib), ("final", arguments.final_lib)):
    for path in paths:
        start = time.time()
        view = read_liberty(path)
        note("%s timing view %s: %d cells, %d pins, %d buses, %d supply pins, %.1f s"
             % (label, path, len(view.cells), len(view.pins), len(view.buses), len(view.supplies),
                time.time() - start))
        views.append(view)
view_pairs = list(zip(views[:len(arguments.base_lib)], views[len(arguments.base_lib):]))

streams = []
for label, path in (("base", arguments.base_gds), ("final", arguments.final_gds)):
    start = time.time()
    try:
        tops = read_gds(path, arguments.gds_python)
    except (ParseError, OSError, decimal.InvalidOperation, ValueError) as error:
        fail("%s: %s" % (path, error))
        tops = None
    else:
        note("%s GDS %s: top cells %s, %.1f s" % (label, path, ", ".join(name for name, box in tops), time.time() - start))
    streams.append((label, path, tops))

# An input that is not fully read fails; nothing is compared on a guess.
for layout in layouts:
    for error in layout.errors:
        fail("%s: %s" % (layout.path, error))
    if layout.dbu is None or layout.die is None or layout.design is None:
        fail("%s: no DESIGN, UNITS or DIEAREA" % layout.path)
    if not layout.rows:
        fail("%s: no rows" % layout.path)
    for section in ("PINS", "SPECIALNETS", "COMPONENTS"):
        if section not in layout.sections:
            fail("%s: no %s section" % (layout.path, section))
    if not layout.macros:
        fail("%s: no instance of %s" % (layout.path, " or ".join(arguments.macro_master)))
for abstract in abstracts:
    for error in abstract.errors:
        fail("%s: %s" % (abstract.path, error))
    if abstract.name is None:
        fail("%s: no MACRO" % abstract.path)
    elif "SIZE" not in abstract.header or not abstract.pins:
        fail("%s: MACRO %s without SIZE or pins" % (abstract.path, abstract.name))
for view in views:
    for error in view.errors:
        fail("%s: %s" % (view.path, error))
    if not view.errors and len(view.cells) != 1:
        fail("%s: %d cells, expected one" % (view.path, len(view.cells)))
    elif not view.errors and not view.pins:
        fail("%s: cell without pins" % view.path)

if not differences:
    compare_header(base, final)
    compare_part("outline", arguments.changed, compare_die, base, final)
    compare_part("outline", arguments.changed, compare_rows, base, final)
    compare_part("rows", arguments.changed, compare_row_cuts, base, final)
    compare_pins(base, final, arguments.changed)
    compare_macros(base, final, arguments.changed, arguments.same_macros)
    compare_part("keep-outs", arguments.changed, compare_blockages, base, final)
    compare_part("grid", arguments.changed, compare_special, base, final)
    compare_abstracts(*abstracts, arguments.cell, arguments.changed)
    if "outline" in arguments.changed:
        compare_sizes(abstracts, layouts)
        caveat("abstracts compared by interface, and each SIZE against its own DEF die, since the outline "
               "differs by design")
    for base_view, final_view in view_pairs:
        compare_timing_views(base_view, final_view, arguments.cell)
    caveat("timing views compared by cell name and interface only, since their timing differs by design")
    for (label, path, tops), layout in zip(streams, layouts):
        compare_gds(label, path, tops, layout, arguments.cell)
    caveat("GDS compared by top cell and outline only")

for part in arguments.changed:
    print("CHANGED %s: %d differences, as allowed" % (part, len(changes.get(part, []))))
if differences:
    print("DIFFERENT: %d differences" % len(differences))
    sys.exit(1)
if arguments.changed:
    held = []
    if "outline" not in arguments.changed:
        held.append("die, core, tracks")
    if "pin-places" in arguments.changed:
        held.append("%d pins by edge, layer and order along the edge" % len(base.pins))
    else:
        held.append("%d pins" % len(base.pins))
    if arguments.same_macros:
        held.append("%d macros by name and master" % len(base.macros))
    if "outline" in arguments.changed:
        held.append("abstract interface of %d pins" % len(abstracts[0].pins))
        held.append("%d timing views of %d pins" % (len(view_pairs), len(views[0].pins)))
        held.append("GDS outline of each against its own die")
    else:
        held.append("abstract of %d pins and %d obstruction layers" % (len(abstracts[0].pins),
                                                                        len(abstracts[0].obstructions)))
        held.append("%d timing views of %d pins" % (len(view_pairs), len(views[0].pins)))
        held.append("GDS outline")
    print("IDENTICAL %s; changed by design: %s" % (", ".join(held), ", ".join(arguments.changed)))
    sys.exit(0)
print("IDENTICAL die, core of %d rows, %d pins, %d macros, %d keep-outs, %d supply shapes, "
      "abstract of %d pins and %d obstruction layers, %d timing views of %d pins, GDS outline"
      % (len(base.rows), len(base.pins), len(base.macros), sum(base.blockages.values()),
         sum(sum(net["shapes"].values()) for net in base.special.values()),
         len(abstracts[0].pins), len(abstracts[0].obstructions), len(view_pairs), len(views[0].pins)))

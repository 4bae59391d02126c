#!/usr/bin/env python3
# ==============================================================================
# compare_gds_layers.py : layer-by-layer XOR of two GDS streams
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db

# ------------------------------------------------------------------------------
# Layer classes
# ------------------------------------------------------------------------------

# Layers below M1 are the front end and the contacts up to V0: wells, fins,
# active, gates and their cuts, implants and threshold layers, the local
# interconnect (LIG, LISD), the trench contact SDT and V0. They belong to the
# cells, so a metal fix leaves every one of them as it was.
BELOW_M1 = {
    "well", "fin", "Active", "Gate", "GATE", "Dummy", "GCut", "Nselect", "Pselect", "P_SUB",
    "SDT", "LVT", "SLVT", "SRAMVT", "LIG", "LISD", "V0",
}
METALS = {"M%d" % level for level in range(1, 10)}
VIAS = {"V%d" % level for level in range(1, 10)}

# Drawn markers that carry no mask but follow the cells and the outline,
# so they must not change either
MARKERS = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "Die", "SRAMDRC"}

# The GDS writer of the flow numbers the DEF reader's placement keep-outs
# 31/0. The kit's map does not name that layer, so it is named here.
PROJECT_LAYERS = {(31, 0): "keep-out"}
PROJECT_MARKERS = {"keep-out"}

# A GDS written without the cells' drawn layouts has none of these, and
# two such files would compare equal below M1.
REQUIRED = ("fin", "Active", "Gate", "V0", "M1")

CLASS_TITLES = {"below": "below M1", "marker": "marker", "metal": "metal", "via": "via"}
GDS_HEADER = b"\x00\x06\x00\x02"


class CompareError(Exception):
    pass


def layer_class(name):
    base = name.split(".")[0]
    if base in BELOW_M1:
        return "below"
    if base in METALS:
        return "metal"
    if base in VIAS:
        return "via"
    if base in MARKERS or base in PROJECT_MARKERS:
        return "marker"
    return None


# ------------------------------------------------------------------------------
# Kit layer map
# ------------------------------------------------------------------------------

# The layer properties give most names ("19 / 0 M1 drawing"). The
# technology's LEF/DEF map adds the die area (235/0) and a few others that
# the properties leave unnamed.
def read_layer_map(platform_dir):
    names = {}
    properties = os.path.join(platform_dir, "KLayout", "asap7.lyp")
    technology = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CompareError("no layer map %s" % path)

    for entry in xml.etree.ElementTree.parse(properties).getroot().iter("properties"):
        text = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)(.*)$", text)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            names[key] = (match.group(3) + " " + match.group(4).strip()).strip()

    lefdef_map = xml.etree.ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    pairs = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef_map)
    if not pairs:
        raise CompareError("no LEF/DEF layer map in %s" % technology)
    for name, layer, datatype in pairs:
        names.setdefault((int(layer), int(datatype)), name)

    if len(names) < 40:
        raise CompareError("only %d layers named in %s" % (len(names), properties))
    for key, name in PROJECT_LAYERS.items():
        names.setdefault(key, name)
    return names


def drawn_layer(names, layer):
    keys = [key for key, name in names.items() if name == layer + " drawing"]
    if len(keys) != 1:
        raise CompareError("the layer map names %s drawing %d times" % (layer, len(keys)))
    return keys[0]


def die_layer(names):
    keys = [key for key, name in names.items() if name == "DIEAREA"]
    if len(keys) != 1:
        raise CompareError("the layer map names DIEAREA %d times" % len(keys))
    return keys[0]


# ------------------------------------------------------------------------------
# GDS reading
# ------------------------------------------------------------------------------

class Stream:
    def __init__(self, path, store):
        self.path = path
        self.store = store
        with open(path, "rb") as source:
            if source.read(4) != GDS_HEADER:
                raise CompareError("%s is not a GDS stream" % path)
        options = klayout.db.LoadLayoutOptions()
        options.properties_enabled = False
        options.text_enabled = True
        self.layout = klayout.db.Layout()
        self.layout.read(path, options)
        self.tops = self.layout.top_cells()
        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index

    def top(self):
        return self.tops[0]

    def region(self, key):
        if key not in self.indexes:
            return klayout.db.Region()
        return klayout.db.Region(self.top().begin_shapes_rec(self.indexes[key]), self.store)

    def texts(self, key):
        found = collections.Counter()
        if key not in self.indexes:
            return found
        shapes = self.top().begin_shapes_rec(self.indexes[key])
        shapes.shape_flags = klayout.db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        return found

    def occupied(self, key):
        return key in self.indexes and not self.top().begin_shapes_rec(self.indexes[key]).at_end()


def box_text(box, dbu):
    return "(%.4f, %.4f) to (%.4f, %.4f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def compare_headers(base, other, die, required, cell):
    if base.layout.dbu != other.layout.dbu:
        fail("database units %g and %g differ" % (base.layout.dbu, other.layout.dbu))
    for stream in (base, other):
        tops = [top.name for top in stream.tops]
        if len(tops) != 1:
            fail("%s has top cells %s, expected one" % (stream.path, ", ".join(tops) or "none"))
        elif cell and tops[0] != cell:
            fail("%s has top cell %s, expected %s" % (stream.path, tops[0], cell))
    if failures:
        return
    if base.top().name != other.top().name:
        fail("top cells %s and %s differ" % (base.top().name, other.top().name))

    for stream in (base, other):
        empty = ["%s %d/%d" % ((layer,) + key) for layer, key in required if not stream.occupied(key)]
        if empty:
            fail("%s has no shapes on %s" % (stream.path, ", ".join(empty)))

    boxes = []
    for stream in (base, other):
        region = stream.region(die)
        if region.is_empty():
            fail("%s has no die area on %d/%d" % (stream.path, die[0], die[1]))
            continue
        box = region.bbox()
        if region.count() != 1 or not region.is_box():
            fail("%s die area on %d/%d is not one box" % (stream.path, die[0], die[1]))
        boxes.append(box)
    if len(boxes) == 2 and boxes[0] != boxes[1]:
        dbu = base.layout.dbu
        fail("die boxes differ: %s against %s" % (box_text(boxes[0], dbu), box_text(boxes[1], dbu)))


def compare_layer(base, other, key):
    start = time.time()
    base_region = base.region(key)
    other_region = other.region(key)
    difference = base_region ^ other_region
    base_texts = base.texts(key)
    other_texts = other.texts(key)
    moved_texts = sum(((base_texts - other_texts) + (other_texts - base_texts)).values())
    area = difference.area() * base.layout.dbu ** 2
    return {
        "base_shapes": base_region.count() + sum(base_texts.values()),
        "other_shapes": other_region.count() + sum(other_texts.values()),
        "area": area,
        "changed": not difference.is_empty() or moved_texts > 0,
        "texts": moved_texts,
        "seconds": time.time() - start,
    }


def write_report(path, arguments, names, rows, verdict):
    title = "GDS layers of %s against %s" % (arguments.other, arguments.base)
    lines = [title, "=" * len(title), ""]
    lines.append("%-10s %-8s %-9s %12s %12s %16s %7s  %s"
                 % ("Layer", "L/D", "Class", "Base shapes", "Other shapes", "XOR area, um2", "Texts", "Result"))
    lines.append("%-10s %-8s %-9s %12s %12s %16s %7s  %s"
                 % ("-" * 10, "-" * 8, "-" * 9, "-" * 12, "-" * 12, "-" * 16, "-" * 7, "-" * 10))
    for key, kind, result, outcome in rows:
        name = names.get(key, "unknown").split()[0]
        lines.append("%-10s %-8s %-9s %12d %12d %16.6f %7d  %s"
                     % (name, "%d/%d" % key, CLASS_TITLES.get(kind, "unknown"), result["base_shapes"],
                        result["other_shapes"], result["area"], result["texts"], outcome))
    lines.append("")
    lines.append("Shapes are flattened polygons and texts. Texts counts the texts")
    lines.append("found in one file and not at the same place in the other.")
    lines.append("")
    changed = [row for row in rows if row[3] == "changed"]
    if changed:
        lines.append("Metal and via layers changed, with the area of their XOR:")
        lines.append("")
        for key, kind, result, outcome in changed:
            lines.append("    %-10s %-8s %16.6f um2" % (names[key].split()[0], "%d/%d" % key, result["area"]))
        lines.append("")
    lines.extend("FAIL " + text for text in failures)
    lines.append(verdict)
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--other", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--cell", default="mdet")
parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", ""))
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()

# Both files go into one hierarchical store, where the XOR of cells that
# both files share is done once a cell instead of once a placement.
store = klayout.db.DeepShapeStore()
store.threads = arguments.threads

try:
    if not arguments.platform_dir:
        raise CompareError("no platform folder, give --platform-dir or PLATFORM_DIR")
    names = read_layer_map(arguments.platform_dir)
    die = die_layer(names)
    required = [(layer, drawn_layer(names, layer)) for layer in REQUIRED]
    streams = []
    for path in (arguments.base, arguments.other):
        if not os.path.isfile(path):
            raise CompareError("missing input %s" % path)
        start = time.time()
        streams.append(Stream(path, store))
        print("     read %s in %.1f s" % (path, time.time() - start))
except (CompareError, RuntimeError, OSError, xml.etree.ElementTree.ParseError) as error:
    fail(str(error).strip().splitlines()[0])
    write_report(arguments.report, arguments, {}, [], "DIFFERENT: nothing compared")
    print("DIFFERENT: nothing compared")
    sys.exit(1)
base, other = streams

compare_headers(base, other, die, required, arguments.cell)

# Each layer with a shape or text in either file is compared, so a layer
# that one file lacks shows as its whole area.
keys = sorted(key for key in set(base.indexes) | set(other.indexes) if base.occupied(key) or other.occupied(key))
rows = []
changed = []
if not failures:
    for key in keys:
        name = names.get(key)
        kind = layer_class(name.split()[0]) if name else None
        if kind is None:
            for stream in (base, other):
                if stream.occupied(key):
                    count = stream.region(key).count() + sum(stream.texts(key).values())
                    fail("unknown layer %d/%d with %d shapes in %s" % (key + (count, stream.path)))
            continue
        result = compare_layer(base, other, key)
        label = "%s %d/%d (%s)" % ((name.split()[0],) + key + (CLASS_TITLES[kind],))
        if not result["changed"]:
            outcome = "identical"
        elif kind in ("below", "marker"):
            outcome = "FAIL"
            fail("layer %s differs: XOR area %.6f um2, %d texts" % (label, result["area"], result["texts"]))
        else:
            outcome = "changed"
            changed.append(label.split(" (")[0])
            print("CHANGED layer %s: XOR area %.6f um2, %d texts" % (label, result["area"], result["texts"]))
        rows.append((key, kind, result, outcome))
        print("     %-26s %10.6f um2  %.1f s" % (label, result["area"], result["seconds"]))

checked = sum(1 for row in rows if row[1] in ("below", "marker"))
if failures:
    verdict = "DIFFERENT: %d failures" % len(failures)
elif checked == 0:
    fail("no layer below M1 in either file")
    verdict = "DIFFERENT: nothing below M1 to compare"
else:
    print("     %d layers below M1 and markers identical" % checked)
    verdict = "SAME BELOW M1: metal and via layers changed: %s" % (", ".join(changed) or "none")
write_report(arguments.report, arguments, names, rows, verdict)
print(verdict)
print("     report %s" % arguments.report)
sys.exit(1 if failures else 0)

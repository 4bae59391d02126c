#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py : placed cells coloured by RTL unit
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_netlist  # noqa: E402
from klayout_picture import save_picture, text  # noqa: E402

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Legend order, label and colour. Cells of no unit (the clock tree, clock
# gates, the scan enable tree and what the netlist cannot place) share the
# last entry.
UNITS = [
    ("vec_in",       "vec_in",          0xe6194b),
    ("gram_fill",    "gram_fill",       0xf58231),
    ("gram_store",   "gram_store",      0xd4a600),
    ("lane0",        "lane 0",          0x1a237e),
    ("lane1",        "lane 1",          0x4fc3f7),
    ("lane2",        "lane 2",          0x6a1b9a),
    ("lane3",        "lane 3",          0x00bcd4),
    ("lane4",        "lane 4",          0x00695c),
    ("lane5",        "lane 5",          0xce93d8),
    ("lane6",        "lane 6",          0x3949ab),
    ("lane7",        "lane 7",          0x9be8d8),
    ("select",       "mac_array select", 0xf032e6),
    ("update_unit",  "update_unit",     0x3cb44b),
    ("weight_store", "weight_store",    0x808000),
    ("det_out",      "det_out",         0x9a6324),
    ("sequencer",    "sequencer",       0x2f4f4f),
    ("axil_regs",    "axil_regs",       0xff8fab),
    ("clock_reset",  "clock_reset",     0x800000),
    ("other",        "trees, no unit",  0xa0a0a0),
]

PREFIXES = [
    (re.compile(r"^u_mac_array\.g_lane\\?\[(\d)\\?\]"), "lane%s"),
    (re.compile(r"^u_mac_array\."), "select"),
    (re.compile(r"^u_(vec_in|gram_fill|gram_store|update_unit|weight_store|det_out|"
                r"sequencer|axil_regs|clock_reset)\."), "%s"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE_CELL = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^clkbuf_")
TREE_BUFFER = re.compile(r"^(BUF|INV|HB)")
SRAMS = ("fakeram_256x64", "fakeram_256x128")
OUTLINE, MACRO, INK = 100, 101, 102

# Pins whose nets are trees that serve every unit
TREE_PINS = {"CLK", "SE", "clk"}


def unit_of_name(name):
    for pattern, label in PREFIXES:
        match = pattern.match(name)
        if match:
            return label % match.group(1) if "%s" in label else label
    return None


def assign_units(layout, directions):
    nets = def_netlist.drivers_and_loads(layout, directions)
    output_nets = defaultdict(list)
    input_nets = defaultdict(list)
    for net, (driver, loads) in nets.items():
        if driver and driver[0] != "PIN":
            output_nets[driver[0]].append(net)
        for cell, pin in loads:
            if cell != "PIN" and pin not in TREE_PINS:
                input_nets[cell].append(net)

    unit = {}
    free = []

    # The scan enable tree serves every unit. Its buffers and inverters are
    # found from the port, since repair named them like any other buffer.
    tree = [net for net, (driver, _) in nets.items() if driver == ("PIN", "scan_en")]
    while tree:
        for cell, _ in nets[tree.pop()][1]:
            if cell != "PIN" and cell not in unit and TREE_BUFFER.match(layout.cells[cell][0]):
                unit[cell] = "other"
                tree += output_nets[cell]

    for name, (master, *_) in layout.cells.items():
        if PHYSICAL.match(master) or name in unit:
            continue
        if TREE_CELL.match(master) or TREE_NAME.match(name):
            unit[name] = "other"
        elif unit_of_name(name):
            unit[name] = unit_of_name(name)
        else:
            free.append(name)

    # A cell without a unit in its name takes the unit that most of its
    # loads have, then, where no load has one, the unit of its drivers.
    def vote(name, neighbours):
        count = Counter(unit[other] for other in neighbours if other in unit and unit[other] != "other")
        return count.most_common(1)[0][0] if count else None

    def loads_of(name):
        return [cell for net in output_nets[name] for cell, pin in nets[net][1]
                if cell != "PIN" and pin not in TREE_PINS]

    def drivers_of(name):
        return [nets[net][0][0] for net in input_nets[name]
                if nets[net][0] and nets[net][0][0] != "PIN"]

    for neighbours in (loads_of, drivers_of):
        changed = True
        while changed and free:
            changed = False
            still = []
            for name in free:
                label = vote(name, neighbours(name))
                if label:
                    unit[name] = label
                    changed = True
                else:
                    still.append(name)
            free = still
    for name in free:
        unit[name] = "other"
    return unit


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def draw(layout_in, sizes, unit, run):
    scale = 1.0 / layout_in.units
    die_width = (layout_in.die[2] - layout_in.die[0]) * scale
    die_height = (layout_in.die[3] - layout_in.die[1]) * scale

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {key: layout.layer(index, 0) for index, (key, _, _) in enumerate(UNITS)}
    outline = layout.layer(OUTLINE, 0)
    macro_layer = layout.layer(MACRO, 0)
    ink = layout.layer(INK, 0)

    # One box for each cell, in its unit's colour
    counts = Counter()
    macros = []
    for name, (master, x, y, orientation) in layout_in.cells.items():
        if name not in unit and master not in SRAMS:
            continue
        if x is None or master not in sizes:
            sys.exit("unit picture: %s (%s) has no place or size" % (name, master))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
        if master in SRAMS:
            macros.append((name, box))
        else:
            top.shapes(layers[unit[name]]).insert(box)
            counts[unit[name]] += 1
    if len(macros) not in (8, 14):
        sys.exit("unit picture: %d SRAM macros found, 14 or 8 expected" % len(macros))
    top.shapes(outline).insert(db.DBox(0, 0, die_width, die_height))

    # Macros outlined and named by bank, group and part, or by weight index
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        store = re.search(r"g_bank\\?\[(\d)\\?\]\.g_group\\?\[(\d)\\?\]\.g_part\\?\[(\d)\\?\]", name)
        wide = re.search(r"g_bank\\?\[(\d)\\?\]\.g_part\\?\[(\d)\\?\]", name)
        weight = re.search(r"u_weight_store\.g_macro\\?\[(\d)\\?\]", name)
        if store:
            lines = ["gram", "b%s g%s p%s" % store.groups()]
        elif wide:
            lines = ["gram", "b%s p%s" % wide.groups()]
        elif weight:
            lines = ["weight", weight.group(1)]
        else:
            lines = [name.split(".")[0]]
        for row, line in enumerate(lines):
            top.shapes(ink).insert(text(line, box.center().x, box.center().y + 1.5 - row * 3.2,
                                        db.HAlign.HAlignCenter))

    # Legend east of the die, with the cell count of each unit
    legend_x = die_width + 6
    step = die_height / (len(UNITS) + 1)
    entries = [(layers[key], label, counts[key]) for key, label, _ in UNITS]
    entries.append((macro_layer, "SRAM macro", len(macros)))
    for index, (layer, label, count) in enumerate(entries):
        y = die_height - (index + 1) * step + 0.6
        top.shapes(layer).insert(db.DBox(legend_x, y, legend_x + 3.6, y + 3.6))
        top.shapes(ink).insert(text(label, legend_x + 5.2, y + 0.5))
        top.shapes(ink).insert(text("%d" % count, legend_x + 48, y + 0.5, db.HAlign.HAlignRight))
    title = "mdet placed cells by unit, run %s, %d cells and %d SRAMs" % (
        run, sum(counts.values()), len(macros))
    top.shapes(ink).insert(text(title, 0, die_height + 2.5))

    extent = db.DBox(-2, -2, legend_x + 52, die_height + 7)
    return layout, extent, counts, len(macros)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--run", required=True, help="run that made the layout")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000, help="pixels")
arguments = parser.parse_args()

lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(arguments.lef_dir, master + ".lef") for master in SRAMS]
sizes, directions = def_netlist.read_lef(lefs)
layout_in = def_netlist.read_def(arguments.def_file)
if not layout_in.cells or not layout_in.nets:
    sys.exit("unit picture: no cells or nets in %s" % arguments.def_file)

unit = assign_units(layout_in, directions)
layout, extent, counts, macro_count = draw(layout_in, sizes, unit, arguments.run)
layers = [(index, colour, 0, 0) for index, (_, _, colour) in enumerate(UNITS)]
layers += [(OUTLINE, 0x000000, 1, 1), (MACRO, 0x202020, 1, 2), (INK, 0x000000, 0, 0)]
height = save_picture(layout, extent, arguments.out, arguments.width, layers)

print("unit picture: %s, %d x %d px" % (arguments.out, arguments.width, height))
for key, label, _ in UNITS:
    print("  %-22s %6d" % (label, counts[key]))
print("  %-22s %6d" % ("SRAM macros", macro_count))

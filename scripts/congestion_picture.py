#!/usr/bin/env python3
# ==============================================================================
# congestion_picture.py : global route congestion reports drawn on the die
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_netlist  # noqa: E402
from klayout_picture import save_picture, text  # noqa: E402

SRAMS = ("fakeram_256x64", "fakeram_256x128")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
OVERFLOW = re.compile(r"GRT-9038\] (Overflow of the first routes|Overflow): (\d+) tracks on (\d+) gcell edges")

# Layers of the picture and their colours
CELL, MACRO, OUTLINE, INK, FINAL = 10, 11, 12, 13, 14
LEVELS = [(1, 20, 0xffb300, "1 track over"), (2, 21, 0xf4511e, "2 tracks over"), (3, 22, 0xb71c1c, "3 or more")]

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_report(path):
    with open(path) as stream:
        text = stream.read()
    entries = [(kind, int(capacity), int(usage), int(congestion), tuple(float(v) for v in box))
               for kind, capacity, usage, congestion, *box in ENTRY.findall(text)]
    if text.count("violation type") != len(entries):
        sys.exit("congestion picture: %d entries in %s, %d read" % (text.count("violation type"), path, len(entries)))
    return entries


def read_rounds(path):
    with open(path) as stream:
        rounds = [(label, int(tracks), int(edges)) for label, tracks, edges in OVERFLOW.findall(stream.read())]
    if not rounds:
        sys.exit("congestion picture: no overflow lines in %s" % path)
    return rounds


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed layout that was routed")
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--reports", nargs="+", required=True, help="the router's reports of its first rounds")
parser.add_argument("--final-report", required=True, help="written by the router only if overflow is left")
parser.add_argument("--log", required=True, help="log of the global route stage")
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(arguments.lef_dir, master + ".lef") for master in SRAMS]
sizes, _ = def_netlist.read_lef(lefs)
layout_in = def_netlist.read_def(arguments.def_file)
if not layout_in.cells:
    sys.exit("congestion picture: no cells in %s" % arguments.def_file)
rounds = read_rounds(arguments.log)
first = {}
for path in arguments.reports:
    first[path] = read_report(path)
final = read_report(arguments.final_report) if os.path.exists(arguments.final_report) else []

scale = 1.0 / layout_in.units
die_width = (layout_in.die[2] - layout_in.die[0]) * scale
die_height = (layout_in.die[3] - layout_in.die[1]) * scale
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {index: layout.layer(index, 0) for index in (CELL, MACRO, OUTLINE, INK, FINAL)}
for _, layer, _, _ in LEVELS:
    layers[layer] = layout.layer(layer, 0)

# Cells in grey and macros outlined
for name, (master, x, y, orientation) in layout_in.cells.items():
    if PHYSICAL.match(master) or x is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
    top.shapes(layers[MACRO if master in SRAMS else CELL]).insert(box)
top.shapes(layers[OUTLINE]).insert(db.DBox(0, 0, die_width, die_height))

# Gcells over capacity after the router's first round, and any left at the end
edges = 0
for path, entries in first.items():
    for kind, capacity, usage, congestion, box in entries:
        level = [layer for over, layer, _, _ in LEVELS if congestion >= over][-1]
        top.shapes(layers[level]).insert(db.DBox(*box))
        edges += 1
for kind, capacity, usage, congestion, box in final:
    top.shapes(layers[FINAL]).insert(db.DBox(*box).enlarged(1.0))

# Legend and title
legend_x = die_width + 6
entries = [(layer, label) for _, layer, _, label in LEVELS] + [(FINAL, "left at the end"), (MACRO, "SRAM macro")]
for index, (layer, label) in enumerate(entries):
    y = die_height - (index + 1) * 8
    top.shapes(layers[layer]).insert(db.DBox(legend_x, y, legend_x + 3.6, y + 3.6))
    top.shapes(layers[INK]).insert(text(label, legend_x + 5.2, y + 0.5))
summary = ["tracks over, pass by pass:"] + ["%d on %d edges" % (tracks, count) for _, tracks, count in rounds]
summary.append("left at the end: %d edges" % len(final))
for index, line in enumerate(summary):
    top.shapes(layers[INK]).insert(text(line, legend_x, die_height - len(entries) * 8 - 14 - index * 6))
title = "mdet global route congestion, run %s: the router's report after its first round (%d gcell edges)" % (
    arguments.run, edges)
top.shapes(layers[INK]).insert(text(title, 0, die_height + 2.5))

extent = db.DBox(-2, -2, legend_x + 60, die_height + 7)
layers = [(CELL, 0xd0d0d0, 0, 0), (MACRO, 0x202020, 1, 2)]
layers += [(layer, colour, 0, 1) for _, layer, colour, _ in LEVELS]
layers += [(FINAL, 0xd500f9, 0, 2), (OUTLINE, 0x000000, 1, 1), (INK, 0x000000, 0, 0)]
save_picture(layout, extent, arguments.out, arguments.width, layers)
print("congestion picture: %s, %d gcell edges after the first round, %d at the end, %d rounds in the log"
      % (arguments.out, edges, len(final), len(rounds)))

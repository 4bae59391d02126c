#!/usr/bin/env python3
# ==============================================================================
# alter_gds.py : altered copies of a GDS for the layer comparison
# ==============================================================================

import argparse
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--move-shape", metavar="LAYER/DATATYPE")
change.add_argument("--move-cell", action="store_true")
change.add_argument("--add-shape", metavar="LAYER/DATATYPE")
change.add_argument("--rename-top", metavar="NAME")
change.add_argument("--grow-die", metavar="LAYER/DATATYPE")
arguments = parser.parse_args()

layout = klayout.db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
step = klayout.db.Trans(klayout.db.Vector(int(round(0.108 / layout.dbu)), 0))


def layer_of(text):
    number, datatype = (int(value) for value in text.split("/"))
    return layout.layer(number, datatype)


# The first shape or instance in the file's own order is altered, so the
# same input always gives the same copy.
if arguments.move_shape:
    shapes = top.shapes(layer_of(arguments.move_shape))
    shape = next((shape for shape in shapes.each() if not shape.is_text()), None)
    if shape is None:
        sys.exit("alter_gds: no shape on %s in %s" % (arguments.move_shape, top.name))
    before = str(shape)
    shape.transform(step)
    print("moved %s by 0.108 um in x: %s" % (arguments.move_shape, before))

elif arguments.move_cell:
    active = layout.layer(11, 0)
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.bbox_per_layer(active).empty():
            break
    else:
        sys.exit("alter_gds: no placed cell with active in %s" % top.name)
    before = str(instance.trans)
    instance.transform(step)
    print("moved %s at %s by 0.108 um in x" % (layout.cell(instance.cell_index).name, before))

elif arguments.add_shape:
    box = top.bbox()
    centre = box.center()
    top.shapes(layer_of(arguments.add_shape)).insert(klayout.db.Box(centre.x, centre.y, centre.x + 400, centre.y + 400))
    print("added a 0.1 um square on %s" % arguments.add_shape)

elif arguments.rename_top:
    print("renamed %s to %s" % (top.name, arguments.rename_top))
    top.name = arguments.rename_top

elif arguments.grow_die:
    shapes = top.shapes(layer_of(arguments.grow_die))
    boxes = [shape for shape in shapes.each() if shape.is_box()]
    if len(boxes) != 1:
        sys.exit("alter_gds: %d boxes on %s, expected the die alone" % (len(boxes), arguments.grow_die))
    die = boxes[0].box
    boxes[0].box = klayout.db.Box(die.left, die.bottom, die.right + int(round(0.216 / layout.dbu)), die.top)
    print("die on %s made 0.216 um wider" % arguments.grow_die)

layout.write(arguments.output)

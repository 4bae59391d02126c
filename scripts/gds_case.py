#!/usr/bin/env python3
# ==============================================================================
# gds_case.py : small GDS for the layer comparison's failing cases
# ==============================================================================

# A routed GDS of the block takes minutes to compare, so continuous
# integration runs the comparison's cases on this one instead: a top cell
# mdet with its die box, two placed cells drawn on fin, Active, Gate, V0 and
# M1, and routing on M1 to M3. The file is generated, never committed.

import argparse

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layout = klayout.db.Layout()
layout.dbu = 0.00025


def box(x0, y0, x1, y1):
    return klayout.db.Box(*(int(round(value / layout.dbu)) for value in (x0, y0, x1, y1)))


# Layer numbers of the kit's layer map
FIN = layout.layer(2, 0)
GATE = layout.layer(7, 0)
ACTIVE = layout.layer(11, 0)
V0 = layout.layer(18, 0)
M1 = layout.layer(19, 0)
M2 = layout.layer(20, 0)
V1 = layout.layer(21, 0)
M3 = layout.layer(30, 0)
DIE = layout.layer(235, 0)

# Standard cell
cell = layout.create_cell("CASE_INV")
for row in range(4):
    cell.shapes(FIN).insert(box(0.0, 0.027 + row * 0.054, 0.162, 0.045 + row * 0.054))
cell.shapes(ACTIVE).insert(box(0.018, 0.036, 0.144, 0.234))
cell.shapes(GATE).insert(box(0.072, 0.0, 0.090, 0.270))
cell.shapes(V0).insert(box(0.027, 0.117, 0.045, 0.153))
cell.shapes(M1).insert(box(0.018, 0.108, 0.054, 0.162))

# Top cell
top = layout.create_cell("mdet")
top.shapes(DIE).insert(box(0.0, 0.0, 2.16, 1.08))
for index, x in enumerate((0.216, 1.296)):
    top.insert(klayout.db.CellInstArray(cell.cell_index(), klayout.db.Trans(box(x, 0.27, x, 0.27).p1)))
top.shapes(M2).insert(box(0.24, 0.40, 1.35, 0.424))
top.shapes(V1).insert(box(0.25, 0.40, 0.268, 0.424))
top.shapes(M3).insert(box(0.50, 0.10, 0.524, 0.90))

layout.write(arguments.output)
print("gds_case: wrote %s" % arguments.output)

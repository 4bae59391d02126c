#!/usr/bin/env python3
# ==============================================================================
# rail_vias.py : via stacks from each supply rail to the M5 straps
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

SUPPLIES = ("VDD", "VSS")
WIRE = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
VIA = re.compile(r"(?:ROUTED|NEW) (M\d) 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)")

# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------


def read_supplies(path):
    with open(path) as stream:
        text = stream.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("FAIL %s has no SPECIALNETS section" % path)
    nets = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or name.group(1) not in SUPPLIES:
            continue
        rails, straps, stacks = [], [], set()
        for line in entry.splitlines():
            wire = WIRE.search(line)
            via = VIA.search(line)
            if wire:
                layer, width, shape, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if layer == "M2" and shape == "FOLLOWPIN" and y0 == y1:
                    rails.append((min(x0, x1), max(x0, x1), y0))
                elif layer == "M5" and shape == "STRIPE" and x0 == x1:
                    straps.append((x0, min(y0, y1), max(y0, y1), int(width)))
            elif via and via.group(4).startswith("VIA23"):
                stacks.add((int(via.group(2)), int(via.group(3))))
        nets[name.group(1)] = (rails, straps, stacks)
    return dbu, nets


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------


def count(dbu, nets):
    groups = defaultdict(list)
    missed_total = 0
    for net in SUPPLIES:
        if net not in nets:
            print("FAIL no special net %s" % net)
            return 1
        rails, straps, stacks = nets[net]
        if not rails or not straps:
            print("FAIL %s has %d rails and %d M5 straps" % (net, len(rails), len(straps)))
            return 1
        for x0, x1, y in sorted(set(rails)):
            crossings = [x for x, low, high, width in straps if x0 <= x <= x1 and low <= y <= high]
            joined = [x for x in crossings if (x, y) in stacks]
            missed = len(crossings) - len(joined)
            missed_total += missed
            groups[(net, x0, x1)].append((y, len(crossings), len(joined)))
            if missed or not joined:
                print("FAIL %s rail at y %.3f, x %.3f to %.3f: %d of %d strap crossings joined"
                      % (net, y / dbu, x0 / dbu, x1 / dbu, len(joined), len(crossings)))
    print("%-4s %-19s %-19s %5s %-9s %-9s" % ("net", "x span um", "y span um", "rails", "crossings", "stacks"))
    for (net, x0, x1), rows in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[0][2])):
        ys = [row[0] for row in rows]
        crossings = [row[1] for row in rows]
        joined = [row[2] for row in rows]
        print("%-4s %8.3f-%-9.3f %8.3f-%-9.3f %5d %3d-%-5d %3d-%-5d"
              % (net, x0 / dbu, x1 / dbu, min(ys) / dbu, max(ys) / dbu, len(rows),
                 min(crossings), max(crossings), min(joined), max(joined)))
    rails = sum(len(rows) for rows in groups.values())
    stacks = sum(row[2] for rows in groups.values() for row in rows)
    print("%d rails, %d via stacks to M5, %d strap crossings without a stack" % (rails, stacks, missed_total))
    return 1 if missed_total else 0


parser = argparse.ArgumentParser(description="via stacks from each M2 rail to the M5 straps")
parser.add_argument("--def", dest="def_file", required=True)
arguments = parser.parse_args()
sys.exit(count(*read_supplies(arguments.def_file)))

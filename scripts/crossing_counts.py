#!/usr/bin/env python3
# ==============================================================================
# crossing_counts.py : routed wires across cut lines, by layer
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Preferred direction and track pitch of the signal layers, in um
LAYERS = {"M2": ("h", 0.039), "M3": ("v", 0.036), "M4": ("h", 0.048), "M5": ("v", 0.048),
          "M6": ("h", 0.064), "M7": ("v", 0.064)}
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\b")


def read_wires(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("FAIL %s has no UNITS line" % path)
    dbu = float(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("FAIL %s has no NETS section" % path)
    wires = []
    for entry in section.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for piece in re.split(r"(?=\bNEW\b)|(?=\+ ROUTED\b)", entry):
            layer = LAYER.search(piece)
            if not layer or layer.group(1) not in LAYERS:
                continue
            points = POINT.findall(piece[layer.end():].split("RECT")[0])
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / dbu
                y = previous[1] if y == "*" else int(y) / dbu
                if previous is not None and (x, y) != previous:
                    wires.append((name.group(1), layer.group(1), previous, (x, y)))
                previous = (x, y)
    return wires


def crossings(wires, cut):
    axis, place, low, high = cut
    nets = defaultdict(set)
    for net, layer, (x0, y0), (x1, y1) in wires:
        if axis == "x":
            across = min(x0, x1) < place < max(x0, x1) and low <= y0 <= high
        else:
            across = min(y0, y1) < place < max(y0, y1) and low <= x0 <= high
        if across:
            nets[layer].add(net)
    return nets


parser = argparse.ArgumentParser(description="nets whose routed wires cross each cut line, by layer")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cut", nargs=5, action="append", required=True,
                    metavar=("NAME", "AXIS", "PLACE", "LOW", "HIGH"),
                    help="AXIS x: the line x = PLACE from y = LOW to HIGH; AXIS y: y = PLACE from x = LOW to HIGH")
parser.add_argument("--reserve", type=float, default=0.25, help="share of tracks held back")
arguments = parser.parse_args()

wires = read_wires(arguments.def_file)
if not wires:
    sys.exit("FAIL no routed wires in %s" % arguments.def_file)
print("%-26s %-6s %6s %8s %12s" % ("cut", "layer", "nets", "tracks", "after reserve"))
for name, axis, place, low, high in arguments.cut:
    if axis not in ("x", "y"):
        sys.exit("FAIL cut %s: axis %s is neither x nor y" % (name, axis))
    cut = (axis, float(place), float(low), float(high))
    nets = crossings(wires, cut)
    across = "h" if axis == "x" else "v"
    total = set()
    for layer, (direction, pitch) in LAYERS.items():
        if direction != across:
            continue
        tracks = int((cut[3] - cut[2]) / pitch)
        total |= nets.get(layer, set())
        print("%-26s %-6s %6d %8d %12d" % (name, layer, len(nets.get(layer, ())), tracks,
                                           int(tracks * (1 - arguments.reserve))))
    print("%-26s %-6s %6d" % (name, "all", len(total)))

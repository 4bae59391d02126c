#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare cell clusters of a routed DEF
# ==============================================================================

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

KINDS = {
    "nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "ao22": "AO22x1", "aoi21": "AOI21x1",
    "oai21": "OAI21x1", "xor2": "XOR2x1", "xnor2": "XNOR2x1", "buf": "BUFx2", "dff": "SDFHx1",
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
SPARE = re.compile(r"^spare_(c\d+_r\d+|vec)_(%s)(\d+)$" % "|".join(sorted(KINDS, key=len, reverse=True)))
# Least count of each group in every cluster, and the most flip-flops
LEAST = [
    (("nand2",), 2), (("nor2",), 2), (("inv",), 2), (("ao22",), 1), (("aoi21", "oai21"), 1),
    (("xor2", "xnor2"), 1), (("buf",), 1), (("dff",), 1), (("tielo",), 1), (("tiehi",), 1),
]
MOST = {"dff": 2, "tielo": 1, "tiehi": 1}
CHAINS = 16
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")

failures = []
figures = []


def fail(what):
    failures.append(what)
    print("FAIL " + what)


def figure(name, value):
    figures.append((name, value))
    print("     %-44s %s" % (name, value))


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(lef_dir):
    """Size and signal pin directions of every macro in the LEF folder."""
    sizes, pins = {}, {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].upper()
                elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
    return sizes, pins


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"dbu": dbu, "components": {}, "rows": [], "nets": {}, "pin_net": {}}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = None
        if match.group(3):
            place = (match.group(3), int(match.group(4)) / dbu, int(match.group(5)) / dbu, match.group(6))
        design["components"][name] = (match.group(2), place)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        head = entry.split("+")[0]
        pins = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][net] = pins
        for pin in pins:
            design["pin_net"][pin] = net
    return design


def read_record(path):
    """Spares as the placement stage inserted them."""
    record = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            pins = dict(word.split("=", 1) for word in words[5:])
            record[words[0]] = (words[1], float(words[2]), float(words[3]), words[4], pins)
    return record


# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------

def driven_nets(design, start, passes, pins):
    """Nets reached from the net start through cells whose master passes,
    from each input to the cell's outputs, with the number of inverting
    cells on the way (inverters only, others count as buffers)."""
    reached = {start: 0}
    frontier = [start]
    while frontier:
        net = frontier.pop()
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = design["components"].get(inst, ("", None))[0]
            if not passes(master) or pins.get(master, {}).get(pin) != "INPUT":
                continue
            for output, direction in pins.get(master, {}).items():
                if direction != "OUTPUT":
                    continue
                following = design["pin_net"].get((inst, output))
                if following and following not in reached:
                    reached[following] = reached[net] + (1 if master.startswith("INV") else 0)
                    frontier.append(following)
    return reached


def trace_chains(design, scan_cells):
    """Flip-flops of each chain from scan_in to scan_out, through the
    buffers and inverters of repair and of the long hops."""
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for pin in pins:
            loads[net].append(pin)
    chains = []
    chained = set()
    for chain in range(CHAINS):
        net = design["pin_net"].get(("PIN", "scan_in[%d]" % chain))
        cells = []
        ended = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            frontier, visited, step = [net], set(), None
            while frontier and step is None:
                current = frontier.pop(0)
                visited.add(current)
                for inst, pin in loads[current]:
                    if (inst, pin) == ("PIN", "scan_out[%d]" % chain):
                        ended = True
                        break
                    if pin == "SI" and inst in scan_cells and inst not in chained:
                        step = inst
                        break
                    master = design["components"].get(inst, ("",))[0]
                    if pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                        following = design["pin_net"].get((inst, "Y"))
                        if following and following not in visited:
                            frontier.append(following)
                if ended:
                    break
            if ended or step is None:
                break
            chained.add(step)
            cells.append(step)
            net = design["pin_net"].get((step, "QN"))
        chains.append((cells, ended))
    return chains


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def centre(design, sizes, name):
    master, place = design["components"][name]
    width, height = sizes[master]
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[1] + width / 2, place[2] + height / 2


def check_inserted(design, record, spares):
    for name in sorted(set(record) - set(spares)):
        fail("%s of the insertion record is missing" % name)
    for name in sorted(set(spares) - set(record)):
        fail("%s is not in the insertion record" % name)
    for name in sorted(set(record) & set(spares)):
        master, place = design["components"][name]
        want_master, want_x, want_y, want_orient, _ = record[name]
        if master != want_master:
            fail("%s is %s, inserted as %s" % (name, master, want_master))
        if place is None or place[0] not in ("FIXED", "FIRM"):
            fail("%s is not fixed" % name)
            continue
        if abs(place[1] - want_x) > 0.0005 or abs(place[2] - want_y) > 0.0005 or place[3] != want_orient:
            fail("%s is at (%.3f, %.3f) %s, inserted at (%.3f, %.3f) %s"
                 % (name, place[1], place[2], place[3], want_x, want_y, want_orient))


def check_mix(clusters):
    counts = defaultdict(int)
    for cluster, members in sorted(clusters.items()):
        kinds = defaultdict(int)
        for name, kind in members:
            kinds[kind] += 1
            counts[kind] += 1
        for group, least in LEAST:
            if sum(kinds[kind] for kind in group) < least:
                fail("cluster %s has %d of %s, at least %d needed" % (cluster, sum(kinds[kind] for kind in group),
                                                                     "/".join(group), least))
        for kind, most in MOST.items():
            if kinds[kind] > most:
                fail("cluster %s has %d of %s, at most %d allowed" % (cluster, kinds[kind], kind, most))
    return counts


def check_connections(design, pins, clusters, enable_nets, clock_nets, gated_nets):
    for cluster, members in sorted(clusters.items()):
        low, high = "spare_%s_lo" % cluster, "spare_%s_hi" % cluster
        ties = {low: "spare_%s_tielo0" % cluster, high: "spare_%s_tiehi0" % cluster}
        for net, tie in ties.items():
            drivers = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                       if inst != "PIN" and pins.get(design["components"].get(inst, ("",))[0], {}).get(pin) == "OUTPUT"]
            if drivers != [(tie, "L" if net == low else "H")]:
                fail("tie net %s is driven by %s, expected %s" % (net, drivers or "nothing", tie))
            for inst, pin in design["nets"].get(net, []):
                if not inst.startswith("spare_%s_" % cluster):
                    fail("tie net %s reaches %s/%s outside its cluster" % (net, inst, pin))
        for name, kind in members:
            master = design["components"][name][0]
            for pin, direction in sorted(pins.get(master, {}).items()):
                net = design["pin_net"].get((name, pin))
                if kind == "dff":
                    check_flip_flop(name, pin, net, low, enable_nets, clock_nets, gated_nets)
                elif kind in ("tielo", "tiehi"):
                    continue
                elif direction == "INPUT" and net not in (low, high):
                    fail("%s/%s is on %s, expected %s" % (name, pin, net or "no net", low))
                elif direction == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                    fail("%s/%s drives %s, expected open" % (name, pin, net))


def check_flip_flop(name, pin, net, low, enable_nets, clock_nets, gated_nets):
    if pin == "D" and net != low:
        fail("%s/D is on %s, expected %s" % (name, net or "no net", low))
    elif pin == "SE" and enable_nets.get(net, 1) % 2 != 0:
        fail("%s/SE is on %s, which scan_en does not drive through buffers" % (name, net or "no net"))
    elif pin == "CLK" and net in gated_nets:
        fail("%s/CLK is on %s, behind a clock gate" % (name, net))
    elif pin == "CLK" and net not in clock_nets:
        fail("%s/CLK is on %s, which core_clk does not drive" % (name, net or "no net"))


def coverage(design, sizes, clusters, limit):
    centres = {}
    for cluster, members in clusters.items():
        boxes = []
        for name, kind in members:
            master, place = design["components"][name]
            width, height = sizes[master]
            boxes.append((place[1], place[2], place[1] + width, place[2] + height))
        centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def nearest(x, y):
        return min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())

    worst = (0.0, None, None)
    for name, (master, place) in design["components"].items():
        if place is None or PHYSICAL.match(master) or name.startswith("spare_") or master not in sizes:
            continue
        distance, cluster = nearest(*centre(design, sizes, name))
        if distance > worst[0]:
            worst = (distance, name, cluster)
    figure("farthest standard cell from a cluster", "%.1f um (%s, cluster %s)" % worst)
    if worst[0] > limit:
        fail("%s is %.1f um from its nearest cluster, over %.1f um" % (worst[1], worst[0], limit))

    # Every row site on a 0.5 um raster, whether a cell stands there or not
    farthest = 0.0
    for x0, y, x1 in design["rows"]:
        x = x0
        while x <= x1:
            farthest = max(farthest, nearest(x, y + 0.135)[0])
            x += 0.5
    figure("farthest row point from a cluster", "%.1f um" % farthest)
    return centres


def near_module(design, sizes, clusters, centres, module, reach):
    points = [centre(design, sizes, name) for name, (master, place) in design["components"].items()
              if name.startswith(module + ".") and place is not None and master in sizes]
    if not points:
        fail("no placed cell of %s" % module)
        return 0, 0
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    mx, my = xs[len(xs) // 2], ys[len(ys) // 2]
    flops = gates = 0
    near = []
    for cluster, (cx, cy) in sorted(centres.items()):
        if math.hypot(cx - mx, cy - my) <= reach:
            near.append(cluster)
            for name, kind in clusters[cluster]:
                if kind == "dff":
                    flops += 1
                elif kind not in ("tielo", "tiehi"):
                    gates += 1
    figure("median point of %s" % module, "(%.1f, %.1f) um, %d cells" % (mx, my, len(points)))
    figure("clusters within %.0f um of it" % reach, "%d (%s)" % (len(near), " ".join(near)))
    return flops, gates


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--record", required=True, help="insertion record of the placement stage")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
parser.add_argument("--distance", type=float, default=25.0)
parser.add_argument("--share", type=float, nargs=2, default=(1.7, 2.3), metavar=("LOW", "HIGH"))
parser.add_argument("--module", default="u_vec_in")
parser.add_argument("--module-flops", type=int, default=8)
parser.add_argument("--module-gates", type=int, default=30)
parser.add_argument("--out", help="figures of the check, written when given")
arguments = parser.parse_args()

for path in (arguments.def_file, arguments.record):
    if not os.path.isfile(path):
        print("FAIL missing input %s" % path)
        sys.exit(1)
sizes, pins = read_lef(arguments.lef_dir)
if not sizes:
    print("FAIL no LEF in %s" % arguments.lef_dir)
    sys.exit(1)
design = read_def(arguments.def_file)
record = read_record(arguments.record)
print("spare check of %s" % arguments.def_file)

spares = {}
clusters = defaultdict(list)
for name, (master, place) in design["components"].items():
    match = SPARE.match(name)
    if not name.startswith("spare_"):
        continue
    if not match:
        fail("%s does not follow spare_c<col>_r<row>_<kind><n> or spare_vec_<kind><n>" % name)
        continue
    if not master.startswith(KINDS[match.group(2)] + "_ASAP7_75t_R"):
        fail("%s is %s, expected %s_ASAP7_75t_R" % (name, master, KINDS[match.group(2)]))
    spares[name] = match.group(2)
    clusters[match.group(1)].append((name, match.group(2)))
if not spares:
    fail("no spare cell in %s" % arguments.def_file)
    sys.exit(1)

# Area
cell_area = spare_area = 0.0
cell_count = 0
for name, (master, place) in design["components"].items():
    if PHYSICAL.match(master) or master not in sizes:
        continue
    area = sizes[master][0] * sizes[master][1]
    cell_area += area
    cell_count += 1
    if name in spares:
        spare_area += area
share = 100 * spare_area / cell_area
figure("standard cells, spares included", "%d, %.1f um2" % (cell_count, cell_area))
figure("spare cells", "%d in %d clusters, %.1f um2" % (len(spares), len(clusters), spare_area))
figure("spare share of the standard-cell area", "%.2f%%" % share)
if not arguments.share[0] <= share <= arguments.share[1]:
    fail("spare share %.2f%% is outside %.1f%% to %.1f%%" % (share, arguments.share[0], arguments.share[1]))

# Mix, place and coverage
counts = check_mix(clusters)
figure("spares by kind", ", ".join("%s %d" % (kind, counts[kind]) for kind in KINDS if counts[kind]))
check_inserted(design, record, spares)
centres = coverage(design, sizes, clusters, arguments.distance)
flops, gates = near_module(design, sizes, clusters, centres, arguments.module, arguments.distance)
figure("spares there", "%d flip-flops, %d gates" % (flops, gates))
if flops < arguments.module_flops or gates < arguments.module_gates:
    fail("%d flip-flops and %d gates lie within %.0f um of %s, %d and %d needed"
         % (flops, gates, arguments.distance, arguments.module, arguments.module_flops, arguments.module_gates))

# Connections: scan enable through buffers, core_clk through the
# multiplexer and tree but no clock gate
enable_port = design["pin_net"].get(("PIN", "scan_en"))
clock_port = design["pin_net"].get(("PIN", "core_clk"))
if enable_port is None or clock_port is None:
    fail("scan_en or core_clk has no net")
    sys.exit(1)
enable_nets = driven_nets(design, enable_port, lambda master: re.match(r"^(BUF|HB|INV)", master), pins)
clock_nets = driven_nets(design, clock_port, lambda master: not SEQUENTIAL.match(master), pins)
gated_nets = set(driven_nets(design, clock_port, lambda master: not re.match(r"^(DFF|SDF|DHL|DLL|fakeram)", master), pins)) - set(clock_nets)
check_connections(design, pins, clusters, enable_nets, clock_nets, gated_nets)

# Chains
scan_cells = {name for name, (master, place) in design["components"].items() if master.startswith("SDF")}
chains = trace_chains(design, scan_cells)
lengths = [len(cells) for cells, ended in chains]
chained = {cell for cells, ended in chains for cell in cells}
for chain, (cells, ended) in enumerate(chains):
    if not ended:
        fail("scan chain %d does not reach scan_out[%d]" % (chain, chain))
for name, kind in sorted(spares.items()):
    if kind == "dff" and name not in chained:
        fail("%s is in no scan chain" % name)
spare_flops = sum(1 for kind in spares.values() if kind == "dff")
figure("scan chains", "%d flip-flops (%d spare) in %d chains of %d to %d"
       % (len(chained), spare_flops, CHAINS, min(lengths), max(lengths)))
if scan_cells - chained:
    fail("%d scan flip-flops are in no chain" % len(scan_cells - chained))
if max(lengths) - min(lengths) > 1:
    fail("scan chains differ by %d flip-flops" % (max(lengths) - min(lengths)))

result = "pass" if not failures else "%d failures" % len(failures)
print("spare check: " + result)
if arguments.out:
    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/check_spares.py from %s and its insertion record; do not edit.\n"
                  % arguments.def_file)
        for name, value in figures:
            out.write("%-46s %s\n" % (name, value))
        for what in failures:
            out.write("FAIL %s\n" % what)
        out.write("%-46s %s\n" % ("result", result))
sys.exit(1 if failures else 0)

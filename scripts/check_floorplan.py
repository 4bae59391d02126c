#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed DEF against the floorplan and scan plan
# ==============================================================================

import argparse
import glob
import json
import os
import re
import sys

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

EDGES = [
    (r"^s_vec_|^s_gram_", "west", {"M4", "M6"}),
    (r"^m_det_", "east", {"M4", "M6"}),
    (r"^s_axil_|^scan_|^core_clk$|^core_rst_n$|^axil_rst_n$|^axil_phase$", "north", {"M5", "M7"}),
]
GRAM = re.compile(r"g_bank\D*(\d+)\D+g_group\D*(\d+)\D+g_part\D*(\d+)")
WIDE_GRAM = re.compile(r"g_bank\D*(\d+)\D+g_part\D*(\d+)")
WEIGHT = re.compile(r"u_weight_store\W.*g_macro\D*(\d+)")
GRID_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
CHAINS = 16
UTIL_TOLERANCE = 0.015
GATE_REACH = 12.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
SQUARE_MARGIN = 1.08
PAIR_GAP = 0.108
SIGNAL_TOP = 7

failures = []


def fail(what):
    failures.append(what)
    print("FAIL " + what)


def note(what):
    print("     " + what)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_center(lef_dir, macro, pin):
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        current = None
        inside = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif current == macro and words[:2] == ["PIN", pin]:
                    inside = True
                elif inside and len(words) >= 5 and words[0] == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    return ((x0 + x1) / 2, (y0 + y1) / 2)
    return None


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special": {}}
    with open(path) as stream:
        text = stream.read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append([row.group(1)] + [int(value) for value in row.groups()[1:]])

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(match.group(4)) / design["dbu"],
                                          int(match.group(5)) / design["dbu"], match.group(6))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1].replace("\\", "")
            design["components"][name] = (entry.split()[2], None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / design["dbu"] if place else None,
            int(place.group(2)) / design["dbu"] if place else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        design["nets"][name.group(1).replace("\\", "")] = (pins, layers)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                design["special"][name.group(1)] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", entry))
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(design, settings, sizes):
    if settings.get("macro_plan") == "square":
        check_square_outline(design, settings, sizes)
        return
    core_x0, core_y0, core_x1, core_y1 = settings["core"]
    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    note("core %.3f x %.3f um, aspect %.3f" % (core_x1 - core_x0, core_y1 - core_y0, aspect))
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail("outline aspect %.3f is not 3:2" % aspect)
    die = design["die"]
    if die[0] > core_x0 or die[1] > core_y0 or die[2] < core_x1 or die[3] < core_y1:
        fail("core does not lie inside the die")


def check_square_outline(design, settings, sizes):
    core_x0, core_y0, core_x1, core_y1 = settings["core"]
    width, height = core_x1 - core_x0, core_y1 - core_y0
    site_width, row_height = sizes["asap7sc7p5t"]
    sites, rows = width / site_width, height / row_height
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    note("core %.3f x %.3f um, %g sites by %g rows, die %.3f x %.3f um"
         % (width, height, sites, rows, die_x1 - die_x0, die_y1 - die_y0))
    if abs(width - height) > 0.0005:
        fail("core %.3f x %.3f um is not square" % (width, height))
    if abs(sites - round(sites)) > 0.001 or abs(rows - round(rows)) > 0.001:
        fail("core side %.3f um is not a whole number of sites and rows" % width)
    margins = (core_x0 - die_x0, core_y0 - die_y0, die_x1 - core_x1, die_y1 - core_y1)
    if any(abs(margin - SQUARE_MARGIN) > 0.0005 for margin in margins):
        fail("die margins %s um, expected %.2f on every side"
             % (" ".join("%.3f" % margin for margin in margins), SQUARE_MARGIN))

    # Rows of the DEF against the recorded core
    dbu = design["dbu"]
    spans = [(x, y, x + count_x * step_x, y + (count_y - 1) * step_y + row_height * dbu)
             for site, x, y, count_x, count_y, step_x, step_y in design["rows"]]
    if not spans:
        fail("no rows in the DEF")
        return
    extent = (min(span[0] for span in spans) / dbu, min(span[1] for span in spans) / dbu,
              max(span[2] for span in spans) / dbu, max(span[3] for span in spans) / dbu)
    if any(abs(have - want) > 0.0005 for have, want in zip(extent, settings["core"])):
        fail("rows span %.3f %.3f to %.3f %.3f, the record's core is %.3f %.3f to %.3f %.3f"
             % (extent + tuple(settings["core"])))


def check_utilization(design, settings, sizes):
    site_area = {}
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sizes.get(site, (step_x / design["dbu"], 0.27))
        row_area += count_x * count_y * width * height
    target = settings["target_utilization"]
    planned = settings["std_area_um2"] / row_area
    note("utilization %.1f%% on the synthesized cell area %.1f um2 over %.1f um2 of rows (target %.1f%%)"
         % (100 * planned, settings["std_area_um2"], row_area, 100 * target))
    if abs(planned - target) > UTIL_TOLERANCE:
        fail("utilization %.1f%% is off the target %.1f%% by more than %.1f points"
             % (100 * planned, 100 * target, 100 * UTIL_TOLERANCE))
    placed = 0.0
    for master, x, y, orient in design["components"].values():
        if master in sizes and not master.startswith("fakeram") and not master.startswith("TAPCELL"):
            width, height = sizes[master]
            placed += width * height
    note("placed cells %.1f um2, %.1f%% of the rows" % (placed, 100 * placed / row_area))


def macro_box(design, name, sizes):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(design, settings, sizes, lef_dir):
    core_x0, core_y0, core_x1, core_y1 = settings["core"]
    macros = [name for name, value in design["components"].items() if value[0].startswith("fakeram")]
    if settings.get("macro_plan") == "wide":
        check_wide_macros(design, settings, sizes, macros)
        return
    if settings.get("macro_plan") == "square":
        check_square_macros(design, settings, sizes, macros, lef_dir)
        return
    if len(macros) != 14:
        fail("found %d SRAMs, expected 14" % len(macros))
    rows = {0: "south", 1: "north"}
    east_of_gram = 0.0
    for name in macros:
        master, x, y, orient = design["components"][name]
        if x is None:
            fail("%s is not placed" % name)
            continue
        box = macro_box(design, name, sizes)
        south = abs(box[1] - core_y0) < 0.05
        north = abs(box[3] - core_y1) < 0.05
        gram = GRAM.search(name)
        weight = WEIGHT.search(name)
        if gram:
            bank, group = int(gram.group(1)), int(gram.group(2))
            east_of_gram = max(east_of_gram, box[2])
            want_row = rows[bank]
            want_orient = {(0, 0): "FN", (0, 1): "N", (1, 0): "S", (1, 1): "FS"}[(bank, group)]
        elif weight:
            index = int(weight.group(1))
            want_row = rows[index]
            want_orient = {0: "N", 1: "FS"}[index]
            if abs(box[2] - core_x1) > 0.1:
                fail("weight SRAM %s is not at the east edge" % name)
        else:
            fail("SRAM %s is neither a Gram nor a weight SRAM" % name)
            continue
        if (want_row == "south" and not south) or (want_row == "north" and not north):
            fail("%s is not in the %s row" % (name, want_row))
        if orient != want_orient:
            fail("%s has orientation %s, expected %s" % (name, orient, want_orient))
    for name in macros:
        if WEIGHT.search(name) and macro_box(design, name, sizes)[0] < east_of_gram:
            fail("weight SRAM %s is not east of the Gram rows" % name)


# Wide-memory derivative: the six Gram macros in one south row of mirrored
# pairs, part 0 at the east end, bank 0 west of its channel; the weight
# macros as in the base.
def check_wide_macros(design, settings, sizes, macros):
    core_x0, core_y0, core_x1, core_y1 = settings["core"]
    if len(macros) != 8:
        fail("found %d SRAMs, expected 8" % len(macros))
    pairs = {}
    east_of_gram = 0.0
    for name in macros:
        master, x, y, orient = design["components"][name]
        if x is None:
            fail("%s is not placed" % name)
            continue
        box = macro_box(design, name, sizes)
        gram = WIDE_GRAM.search(name)
        weight = WEIGHT.search(name)
        if gram and master == "fakeram_256x128":
            bank, part = int(gram.group(1)), int(gram.group(2))
            east_of_gram = max(east_of_gram, box[2])
            pairs.setdefault(part, {})[bank] = box
            if abs(box[1] - core_y0) > 0.05:
                fail("%s is not in the south row" % name)
            want_orient = {0: "S", 1: "FS"}[bank]
        elif weight and master == "fakeram_256x64":
            index = int(weight.group(1))
            want_orient = {0: "N", 1: "FS"}[index]
            edge = box[1] - core_y0 if index == 0 else core_y1 - box[3]
            if abs(box[2] - core_x1) > 0.1 or abs(edge) > 0.05:
                fail("weight SRAM %s is not in its east corner" % name)
        else:
            fail("SRAM %s (%s) is neither a wide Gram nor a weight SRAM" % (name, master))
            continue
        if orient != want_orient:
            fail("%s has orientation %s, expected %s" % (name, orient, want_orient))
    channel = settings["channel_um"]
    for part in range(3):
        pair = pairs.get(part, {})
        if sorted(pair) != [0, 1]:
            fail("part %d has no pair of Gram macros" % part)
            continue
        gap = pair[1][0] - pair[0][2]
        if abs(gap - channel) > 0.06:
            fail("part %d channel is %.3f um, expected %.3f" % (part, gap, channel))
        if part > 0 and part - 1 in pairs and 0 in pairs[part - 1] and pair[0][0] > pairs[part - 1][0][0]:
            fail("part %d stands east of part %d" % (part, part - 1))
    for name in macros:
        if WEIGHT.search(name) and macro_box(design, name, sizes)[0] < east_of_gram:
            fail("weight SRAM %s is not east of the Gram row" % name)

    # Each Gram macro's clock gate beside its clock pin at the south end of
    # the channel; the pin is 0.42 um from the macro's far edge.
    for name in macros:
        if not WIDE_GRAM.search(name) or design["components"][name][1] is None:
            continue
        box = macro_box(design, name, sizes)
        orient = design["components"][name][3]
        pin_x = box[2] if orient == "S" else box[0]
        check_clock_gate(design, sizes, name, pin_x, box[1] + 0.42)


def check_clock_gate(design, sizes, name, pin_x, pin_y):
    gate = name.replace("u_macro", "u_clock_gate.g_strong.u_cell")
    if gate not in design["components"] or design["components"][gate][1] is None:
        fail("no placed clock gate %s" % gate)
        return
    master, x, y, _ = design["components"][gate]
    width, height = sizes.get(master, (0.0, 0.0))
    distance = abs(x + width / 2 - pin_x) + abs(y + height / 2 - pin_y)
    note("%s clock gate %.1f um from the clock pin" % (name.split(".u_sram")[0], distance))
    if distance > GATE_REACH:
        fail("clock gate of %s is %.1f um from its clock pin, more than %.1f" % (name, distance, GATE_REACH))


# Square-outline derivative: the Gram macros in a south and a north row of
# mirrored pairs, part 0 at the east end, and the weight pair centred in the
# band at its east end. Every SRAM has its clock gate beside its clock pin.
SQUARE_ORIENT = {(0, 0): "S", (0, 1): "FS", (1, 0): "FN", (1, 1): "N"}
SQUARE_WEIGHT_ORIENT = {0: "FN", 1: "N"}


def pin_place(design, name, sizes, pin):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    pin_x, pin_y = pin
    offset = {"N": (pin_x, pin_y), "S": (width - pin_x, height - pin_y),
              "FN": (width - pin_x, pin_y), "FS": (pin_x, height - pin_y),
              "W": (height - pin_y, pin_x), "E": (pin_y, width - pin_x),
              "FW": (pin_y, pin_x), "FE": (height - pin_y, width - pin_x)}[orient]
    return x + offset[0], y + offset[1]


def check_square_macros(design, settings, sizes, macros, lef_dir):
    core_x0, core_y0, core_x1, core_y1 = settings["core"]
    channel = settings["channel_um"]
    if len(macros) != 14:
        fail("found %d SRAMs, expected 14" % len(macros))
    pairs = {}
    weights = {}
    placed = []
    for name in sorted(macros):
        master, x, y, orient = design["components"][name]
        if x is None:
            fail("%s is not placed" % name)
            continue
        box = macro_box(design, name, sizes)
        gram = GRAM.search(name)
        weight = WEIGHT.search(name)
        if gram and master == "fakeram_256x64":
            bank, group, part = (int(value) for value in gram.groups())
            pairs.setdefault((bank, part), {})[group] = box
            want_orient = SQUARE_ORIENT.get((bank, group))
            edge = box[1] - core_y0 if bank == 0 else core_y1 - box[3]
            if abs(edge) > 0.05:
                fail("%s is not flush with the %s edge" % (name, "south" if bank == 0 else "north"))
        elif weight and master == "fakeram_256x64":
            index = int(weight.group(1))
            weights[index] = box
            want_orient = SQUARE_WEIGHT_ORIENT.get(index)
        else:
            fail("SRAM %s (%s) is neither a Gram nor a weight SRAM" % (name, master))
            continue
        placed.append(name)
        note("%s %s at %.3f %.3f to %.3f %.3f" % ((name.split(".u_sram")[0], orient) + box))
        if orient != want_orient:
            fail("%s has orientation %s, expected %s" % (name, orient, want_orient))

    # Gram pairs, part 2 at the west edge
    for bank in range(2):
        for part in range(3):
            pair = pairs.get((bank, part), {})
            if sorted(pair) != [0, 1]:
                fail("bank %d part %d has no pair of Gram macros" % (bank, part))
                continue
            gap = pair[1][0] - pair[0][2]
            if abs(gap - channel) > 0.06:
                fail("bank %d part %d channel is %.3f um, expected %.3f" % (bank, part, gap, channel))
            if part == 2:
                if abs(pair[0][0] - core_x0) > 0.06:
                    fail("bank %d part 2 is not at the west edge" % bank)
                continue
            neighbour = pairs.get((bank, part + 1), {}).get(1)
            if neighbour and abs(pair[0][0] - neighbour[2] - PAIR_GAP) > 0.06:
                fail("bank %d parts %d and %d stand %.3f um apart, expected %.3f"
                     % (bank, part + 1, part, pair[0][0] - neighbour[2], PAIR_GAP))
    # The record's field edge leaves out the macros' snap to the site grid,
    # up to one site.
    gram_east = max([box[2] for pair in pairs.values() for box in pair.values()] or [core_x0])
    note("Gram rows end at %.3f um, east fields from %.3f um" % (gram_east, settings["east_fields_x"]))
    if gram_east + settings["halo_um"] - settings["east_fields_x"] > 0.06:
        fail("Gram rows with their keep-out end at %.3f um, east of the east fields' edge %.3f"
             % (gram_east + settings["halo_um"], settings["east_fields_x"]))

    # Weight pair, centred in the band and where the record puts it
    band_center = sum(settings["band"]) / 2
    row_height = sizes["asap7sc7p5t"][1]
    pair_x0, pair_y0, pair_x1, pair_y1 = settings["weight_pair"]
    part_0_west = min([pairs[(bank, 0)][0][0] for bank in range(2) if 0 in pairs.get((bank, 0), {})] or [core_x0])
    for index, box in sorted(weights.items()):
        name = "u_weight_store.g_macro[%d].u_sram.u_macro" % index
        offset = (box[1] + box[3]) / 2 - band_center
        note("weight SRAM %d centre %.3f um from the band's centre" % (index, offset))
        if abs(offset) > row_height:
            fail("%s is %.3f um off the band's centre, more than a row" % (name, offset))
        width = box[2] - box[0]
        want_x0 = pair_x0 if index == 0 else pair_x1 - width
        if abs(box[0] - want_x0) > 0.002 or abs(box[1] - pair_y0) > 0.002 or abs(box[3] - pair_y1) > 0.002:
            fail("%s stands at %.3f %.3f, the record gives %.3f %.3f" % (name, box[0], box[1], want_x0, pair_y0))
        if box[0] < part_0_west:
            fail("%s is west of part 0's Gram pair" % name)
    if sorted(weights) == [0, 1]:
        gap = weights[1][0] - weights[0][2]
        if abs(gap - channel) > 0.06:
            fail("weight pair channel is %.3f um, expected %.3f" % (gap, channel))
        if abs(weights[1][2] - core_x1) > 0.1:
            fail("weight SRAM u_weight_store.g_macro[1].u_sram.u_macro is not at the east edge")
    else:
        fail("weight SRAMs %s found, expected 0 and 1" % sorted(weights))

    # Clock gates, measured to the clock pin as the LEF places it
    clock = read_pin_center(lef_dir, "fakeram_256x64", "clk")
    if clock is None:
        fail("no clk pin of fakeram_256x64 in %s" % lef_dir)
        return
    for name in placed:
        check_clock_gate(design, sizes, name, *pin_place(design, name, sizes, clock))


def check_keepouts(design, settings, sizes):
    halo = settings["halo_um"] - 0.001
    boxes = [macro_box(design, name, sizes) for name, value in design["components"].items()
             if value[0].startswith("fakeram") and value[1] is not None]
    inside = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram") or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        center_x, center_y = x + width / 2, y + height / 2
        for box in boxes:
            if box[0] - halo < center_x < box[2] + halo and box[1] - halo < center_y < box[3] + halo:
                inside += 1
                if inside <= 5:
                    fail("cell %s lies in the keep-out of an SRAM" % name)
                break
    if inside > 5:
        fail("%d cells lie in SRAM keep-outs" % inside)


def check_pins(design):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    counts = {}
    for name, (layer, x, y) in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if x is None:
            fail("pin %s is not placed" % name)
            continue
        distances = {"west": abs(x - die_x0), "east": abs(x - die_x1), "south": abs(y - die_y0), "north": abs(y - die_y1)}
        edge = min(distances, key=distances.get)
        for pattern, want_edge, layers in EDGES:
            if re.search(pattern, name):
                counts[want_edge] = counts.get(want_edge, 0) + 1
                if edge != want_edge:
                    fail("pin %s is on the %s edge, expected %s" % (name, edge, want_edge))
                if layer not in layers:
                    fail("pin %s is on %s, expected one of %s" % (name, layer, sorted(layers)))
                break
        else:
            fail("pin %s belongs to no interface" % name)
    note("pins by edge: " + ", ".join("%s %d" % item for item in sorted(counts.items())))


def check_chains(design):
    loads = {}
    drives = {}
    for net, (pins, layers) in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            drives[(inst, pin)] = net
    port_net = {}
    for net, (pins, layers) in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
    scan_cells = {name for name, value in design["components"].items() if value[0].startswith("SDF")}
    chained = set()
    for chain in range(CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if ("PIN", "scan_out[%d]" % chain) in loads.get(net, []):
                break
            # The next SI may sit behind buffers or inverter pairs of repair
            step = None
            frontier = [net]
            visited = set()
            while frontier and step is None:
                current = frontier.pop(0)
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if pin == "SI" and inst in scan_cells and inst not in chained:
                        step = (inst, "QN")
                        chained.add(inst)
                        length += 1
                        break
                    if ("PIN", "scan_out[%d]" % chain) == (inst, pin):
                        step = ("PIN", current)
                        break
                    master = design["components"].get(inst, ("",))[0]
                    if pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                        following = drives.get((inst, "Y"))
                        if following and following not in visited:
                            frontier.append(following)
            if step and step[0] == "PIN":
                net = step[1]
                seen.discard(net)
                continue
            net = drives.get(step) if step else None
        else:
            fail("scan chain %d from scan_in[%d] does not reach scan_out[%d]" % (chain, chain, chain))
            continue
        if length == 0:
            fail("scan chain %d holds no flip-flop" % chain)
    note("scan chains: %d flip-flops of %d in %d chains" % (len(chained), len(scan_cells), CHAINS))
    if scan_cells - chained:
        fail("%d scan flip-flops are in no chain" % len(scan_cells - chained))


def check_layers(design, flow_dir):
    ranges = []
    for path in glob.glob(os.path.join(flow_dir, "*.tcl")):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_routing_layers\s.*-signal\s+M(\d+)-M(\d+)", line)
                if match:
                    ranges.append((os.path.basename(path), int(match.group(1)), int(match.group(2))))
    if not ranges:
        fail("no set_routing_layers -signal setting in %s" % flow_dir)
    for script, low, high in ranges:
        note("%s routes signals on M%d to M%d" % (script, low, high))
        if low < 1 or high > SIGNAL_TOP:
            fail("%s routes signals beyond M1 to M%d" % (script, SIGNAL_TOP))
    for net, (pins, layers) in design["nets"].items():
        high = [layer for layer in layers if int(layer[1:]) > SIGNAL_TOP]
        if high:
            fail("net %s is routed on %s" % (net, ",".join(sorted(high))))
            break
    for net in ("VDD", "VSS"):
        missing = GRID_LAYERS - design["special"].get(net, set())
        if missing:
            fail("supply %s has no straps on %s" % (net, ",".join(sorted(missing))))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--flow", default="flow")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
arguments = parser.parse_args()

for path in (arguments.def_file, arguments.settings):
    if not os.path.isfile(path):
        print("FAIL missing input %s" % path)
        sys.exit(1)

with open(arguments.settings) as stream:
    settings = json.load(stream)
sizes = read_sizes(arguments.lef_dir)
if not sizes:
    print("FAIL no LEF sizes in %s" % arguments.lef_dir)
    sys.exit(1)
sizes["asap7sc7p5t"] = (0.054, 0.27)
design = read_def(arguments.def_file)

print("floorplan check of %s" % arguments.def_file)
check_outline(design, settings, sizes)
check_utilization(design, settings, sizes)
check_macros(design, settings, sizes, arguments.lef_dir)
check_keepouts(design, settings, sizes)
check_pins(design)
check_chains(design)
check_layers(design, arguments.flow)

if failures:
    print("floorplan check: %d failures" % len(failures))
    sys.exit(1)
print("floorplan check: pass")
